{
  "top": "twfd",
  "files": [
    "rtl/twfd_pkg.sv",
    "rtl/twfd.sv",
    "rtl/twfd_bist.sv",
    "rtl/twfd_booth_encode.sv",
    "rtl/twfd_clock_gate.sv",
    "rtl/twfd_clock_mux.sv",
    "rtl/twfd_config.sv",
    "rtl/twfd_csa_tree.sv",
    "rtl/twfd_detection.sv",
    "rtl/twfd_detector.sv",
    "rtl/twfd_direction.sv",
    "rtl/twfd_event_merge.sv",
    "rtl/twfd_event_queue.sv",
    "rtl/twfd_filter_bank.sv",
    "rtl/twfd_input.sv",
    "rtl/twfd_level.sv",
    "rtl/twfd_level_arith.sv",
    "rtl/twfd_level_one.sv",
    "rtl/twfd_link.sv",
    "rtl/twfd_link_fifo.sv",
    "rtl/twfd_lookback.sv",
    "rtl/twfd_multiplier.sv",
    "rtl/twfd_product_sum.sv",
    "rtl/twfd_reset_sync.sv",
    "rtl/twfd_round.sv",
    "rtl/twfd_sram.sv",
    "rtl/twfd_stamp_pipe.sv",
    "rtl/twfd_status.sv",
    "rtl/twfd_sync.sv",
    "rtl/twfd_voting.sv",
    "rtl/twfd_word_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_link",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "twfd_tb",
    "files": [
      "model/twfd_model.sv",
      "tb/twfd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=config",
      "+test=reset_core",
      "+test=reset_link",
      "+test=link",
      "+test=voting",
      "+test=overflow",
      "+test=lookback",
      "+test=channel",
      "+test=direction",
      "+test=settle_bist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/twfd_model.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/twfd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
