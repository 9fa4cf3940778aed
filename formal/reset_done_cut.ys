hierarchy -check -top reset_done_env
proc

# The environment's clock and reset registers step on the global clock.
formalff -clk2ff reset_done_env/t:$dff
setattr -unset replaced_by_gclk reset_done_env/w:*
flatten

# CUT
# Each cut cell leaves the model. Its inputs become outputs, so that they
# are compared, and its outputs become inputs, which both copies share.
select -set cut t:hag_time_pipe t:hag_merge4 t:hag_coinc t:hag_dirsum t:hag_packer t:hag_throttle t:hag_store t:hag_channel t:hag_part_regs t:hag_part_merge t:hag_hit_fifo t:hag_sram_2p_512x32
select -set data w:dut.u_regs.neighbour_o w:dut.u_regs.dir_weight_o w:dut.u_regs.coinc_window_o w:dut.u_regs.drop_mark_o %u %u %u
select -set data @data w:dut.u_regs.thr_high_o w:dut.u_regs.thr_low_o w:dut.u_regs.thr_period_o w:dut.u_regs.thr_step_o %u %u %u %u
select -set data @data w:dut.u_regs.thr_ring_o w:dut.u_regs.perf_run_o w:dut.u_regs.ring_en_o w:dut.u_regs.merge_en_o %u %u %u %u
select -set data @data w:dut.part_offset_q w:dut.u_part*.g_lane*.adc_q w:dut.u_part*.time_q w:dut.u_part*.offset_q %u %u %u %u
select -set data @data w:dut.u_part*.stamp_q w:dut.u_part*.hit_wmark_o %u %u
select -set data @data w:dut.u_part0.ready_q w:dut.u_part1.ready_q w:dut.u_part3.ready_q %u %u %u
select -set data @data w:dut.u_part2.u_fifo.pf_data_q* w:dut.u_part2.u_fifo.capture_q w:dut.u_part2.u_fifo.out_data_o %u %u %u
select -set cut @cut @data %ci1 t:$aldff %i %u
select -set cut_inputs @cut %ci1 w:* %i @cut %co1 w:* %i %d
expose @cut_inputs
delete @cut
setundef -undriven -expose
opt_clean
