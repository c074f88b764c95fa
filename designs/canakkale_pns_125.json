{
  "top": "canakkale_pns",
  "files": [
    "rtl/adc_capture.sv",
    "rtl/align_multiplier.sv",
    "rtl/butterfly.sv",
    "rtl/cic_decimator.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_select_cell.sv",
    "rtl/cordic_rotate.sv",
    "rtl/cordic_vector.sv",
    "rtl/drift_remover.sv",
    "rtl/engine_address.sv",
    "rtl/engine_loader.sv",
    "rtl/engine_memory_access.sv",
    "rtl/engine_sequencer.sv",
    "rtl/nco.sv",
    "rtl/phase_decimator.sv",
    "rtl/phase_unwrap.sv",
    "rtl/reset_sync.sv",
    "rtl/residual_out.sv",
    "rtl/segment_writer.sv",
    "rtl/spectrum_accumulate.sv",
    "rtl/spectrum_split.sv",
    "rtl/sram_dp.sv",
    "rtl/sram_sp.sv",
    "rtl/sync_cell.sv",
    "rtl/align_loop.sv",
    "rtl/apb_regfile.sv",
    "rtl/cdc_access.sv",
    "rtl/cdc_bundle.sv",
    "rtl/cdc_snapshot.sv",
    "rtl/clock_control.sv",
    "rtl/core_control.sv",
    "rtl/reset_control.sv",
    "rtl/spectrum_engine.sv",
    "rtl/canakkale_pns.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_syn",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_ref",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "canakkale_pns_tb",
    "files": [
      "tb/canakkale_pns_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=registers",
      "+test=memories",
      "+test=reset_core +seed=1",
      "+test=reset_apb +seed=1",
      "+test=reset_both +seed=1",
      "+test=idle",
      "+test=design_review",
      "+test=reset_core +seed=2",
      "+test=reset_apb +seed=2",
      "+test=reset_both +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pns_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config_125.mk",
    "sdc": [
      "flow/constraints/canakkale_pns_125.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "CANAKKALE_PNS_125"
  ]
}
