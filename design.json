{
  "top": "ddsfw_top",
  "files": [
    "rtl/ddsfw_pkg.sv",
    "rtl/ddsfw_checker.sv",
    "rtl/ddsfw_clock_gate.sv",
    "rtl/ddsfw_config.sv",
    "rtl/ddsfw_counters.sv",
    "rtl/ddsfw_crc32.sv",
    "rtl/ddsfw_endpoint_table.sv",
    "rtl/ddsfw_extractor.sv",
    "rtl/ddsfw_ingress.sv",
    "rtl/ddsfw_lease_sweeper.sv",
    "rtl/ddsfw_match_engine.sv",
    "rtl/ddsfw_parser.sv",
    "rtl/ddsfw_participant_table.sv",
    "rtl/ddsfw_passthrough.sv",
    "rtl/ddsfw_permit_table.sv",
    "rtl/ddsfw_qos_skip.sv",
    "rtl/ddsfw_realign.sv",
    "rtl/ddsfw_reset_sync.sv",
    "rtl/ddsfw_sram_256x64.sv",
    "rtl/ddsfw_sram_512x64.sv",
    "rtl/ddsfw_sram_1024x64.sv",
    "rtl/ddsfw_sync.sv",
    "rtl/ddsfw_tables.sv",
    "rtl/ddsfw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_pt",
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
      "port": "rst_pt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddsfw_tb",
    "files": [
      "model/ddsfw_model.sv",
      "tb/ddsfw_frames.sv",
      "tb/ddsfw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=discovery",
      "+test=parse",
      "+test=burst",
      "+test=collide",
      "+test=warm",
      "+test=cut",
      "+test=backpressure",
      "+test=config",
      "+test=lease",
      "+test=scrub",
      "+test=workload",
      "+test=grace"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ddsfw_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ddsfw_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
