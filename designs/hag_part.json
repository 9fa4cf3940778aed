{
  "top": "hag_part",
  "files": [
    "rtl/hag_pkg.sv",
    "rtl/hag_clock_gate.sv",
    "rtl/hag_skid.sv",
    "rtl/hag_sram_2p_512x32.sv",
    "rtl/hag_channel.sv",
    "rtl/hag_part_merge.sv",
    "rtl/hag_hit_fifo.sv",
    "rtl/hag_part_regs.sv",
    "rtl/hag_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_i",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_ni",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hag_tb",
    "files": [
      "rtl/hag_sram_1p_256x64.sv",
      "rtl/hag_reset_sync.sv",
      "rtl/hag_time_pipe.sv",
      "rtl/hag_fork.sv",
      "rtl/hag_merge4.sv",
      "rtl/hag_coinc.sv",
      "rtl/hag_dirsum.sv",
      "rtl/hag_packer.sv",
      "rtl/hag_throttle.sv",
      "rtl/hag_store_queue.sv",
      "rtl/hag_bank_group.sv",
      "rtl/hag_readout.sv",
      "rtl/hag_store.sv",
      "rtl/hag_regfile.sv",
      "rtl/hag_axi_slave.sv",
      "rtl/hag.sv",
      "build/src/tb/hag_tb.sv"
    ],
    "inc": [
      "build/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=idle",
      "+test=latency +test=full_rate",
      "+test=resets",
      "+test=reset_phase",
      "+test=axi +test=weights",
      "+test=coinc",
      "+test=channel",
      "+test=slices +test=packed_base",
      "+test=overflow +test=header_loss",
      "+test=model"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hag_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hag_part/config.mk",
    "sdc": [
      "constraints/hag_part_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
