{
  "top": "selenga_cfe_pair",
  "files": [
    "build/selenga_cfe_fix1_rtl/rtl/cfe_sync.sv",
    "build/selenga_cfe_fix1_rtl/rtl/cfe_reset_sync.sv",
    "build/selenga_cfe_fix1_rtl/rtl/cfe_sram_2p_1024x32.sv",
    "build/selenga_cfe_fix1_rtl/rtl/cfe_sram_2p_512x32.sv",
    "build/selenga_cfe_fix1_rtl/rtl/cfe_ahb_regs.sv",
    "build/selenga_cfe_fix1_rtl/rtl/cfe_config_cdc.sv",
    "build/selenga_cfe_fix1_rtl/rtl/cfe_passthrough.sv",
    "build/selenga_cfe_fix1_rtl/rtl/cfe_iq_input.sv",
    "build/selenga_cfe_fix1_rtl/rtl/cfe_correlator.sv",
    "build/selenga_cfe_fix1_rtl/rtl/cfe_cordic.sv",
    "build/selenga_cfe_fix1_rtl/rtl/cfe_unfold.sv",
    "build/selenga_cfe_fix1_rtl/rtl/cfe_vote.sv",
    "build/selenga_cfe_fix1_rtl/rtl/cfe_output_buffer.sv",
    "build/selenga_cfe_fix1_rtl/rtl/selenga_cfe.sv",
    "build/selenga_cfe_fix1_rtl/rtl/selenga_cfe_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_cf", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_cf_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "selenga_cfe_pair_tb",
    "files": [
      "tb/selenga_cfe_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=passthrough",
      "+test=registers",
      "+test=reset_core",
      "+test=register_map",
      "+test=stream_errors",
      "+test=cases",
      "+test=bus_reset",
      "+test=overflow",
      "+test=twins"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfe_model.py",
  "macros": [
    "selenga_cfe",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pair/Makefile",
    "sdc": [
      "constraints/selenga_cfe_pair_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
