--blackboxed-module hag_time_pipe
--blackboxed-module hag_merge4
--blackboxed-module hag_coinc
--blackboxed-module hag_dirsum
--blackboxed-module hag_packer
--blackboxed-module hag_throttle
--blackboxed-module hag_store
--blackboxed-module hag_channel
--blackboxed-module hag_part_regs
--blackboxed-module hag_part_merge
--blackboxed-module hag_hit_fifo
--blackboxed-module hag_sram_2p_512x32
--blackboxed-module hag_sram_1p_256x64
