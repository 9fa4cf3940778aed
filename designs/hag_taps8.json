{
  "top": "hag",
  "files": [
    "build/taps8/rtl/hag_pkg.sv",
    "build/taps8/rtl/hag_clock_gate.sv",
    "build/taps8/rtl/hag_skid.sv",
    "build/taps8/rtl/hag_sram_2p_512x32.sv",
    "build/taps8/rtl/hag_sram_1p_256x64.sv",
    "build/taps8/rtl/hag_channel.sv",
    "build/taps8/rtl/hag_part_merge.sv",
    "build/taps8/rtl/hag_hit_fifo.sv",
    "build/taps8/rtl/hag_part_regs.sv",
    "build/taps8/rtl/hag_part.sv",
    "build/taps8/rtl/hag_reset_sync.sv",
    "build/taps8/rtl/hag_time_pipe.sv",
    "build/taps8/rtl/hag_fork.sv",
    "build/taps8/rtl/hag_merge4.sv",
    "build/taps8/rtl/hag_coinc.sv",
    "build/taps8/rtl/hag_dirsum.sv",
    "build/taps8/rtl/hag_packer.sv",
    "build/taps8/rtl/hag_throttle.sv",
    "build/taps8/rtl/hag_store_queue.sv",
    "build/taps8/rtl/hag_bank_group.sv",
    "build/taps8/rtl/hag_readout.sv",
    "build/taps8/rtl/hag_store.sv",
    "build/taps8/rtl/hag_regfile.sv",
    "build/taps8/rtl/hag_axi_slave.sv",
    "build/taps8/rtl/hag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_i",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_axi_i",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_ni",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_ni",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hag_tb",
    "files": [
      "build/src/tb/hag_tb.sv"
    ],
    "inc": [
      "build/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=smoke",
      "+test=workload +test=writer_rate +test=writer_ties",
      "+test=idle",
      "+test=latency +test=full_rate +test=packer_pauses",
      "+test=resets",
      "+test=reset_phase",
      "+test=axi +test=weights",
      "+test=slices +test=packed_base",
      "+test=overflow +test=header_loss"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hag_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hag/config.mk",
    "sdc": [
      "constraints/hag_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
