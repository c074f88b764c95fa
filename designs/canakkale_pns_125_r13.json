{
  "top": "canakkale_pns",
  "files": [
    "build/eco/src/rtl/adc_capture.sv",
    "build/eco/src/rtl/align_multiplier.sv",
    "build/eco/src/rtl/butterfly.sv",
    "build/eco/src/rtl/cic_decimator.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_select_cell.sv",
    "build/eco/src/rtl/cordic_rotate.sv",
    "build/eco/src/rtl/cordic_vector.sv",
    "build/eco/src/rtl/drift_remover.sv",
    "build/eco/src/rtl/engine_address.sv",
    "build/eco/src/rtl/engine_loader.sv",
    "build/eco/src/rtl/engine_memory_access.sv",
    "build/eco/src/rtl/engine_sequencer.sv",
    "build/eco/src/rtl/nco.sv",
    "build/eco/src/rtl/phase_decimator.sv",
    "build/eco/src/rtl/phase_unwrap.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/residual_out.sv",
    "build/eco/src/rtl/segment_writer.sv",
    "build/eco/src/rtl/spectrum_accumulate.sv",
    "build/eco/src/rtl/spectrum_split.sv",
    "build/eco/src/rtl/sram_dp.sv",
    "build/eco/src/rtl/sram_sp.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/align_loop.sv",
    "build/eco/src/rtl/apb_regfile.sv",
    "build/eco/src/rtl/cdc_access.sv",
    "build/eco/src/rtl/cdc_bundle.sv",
    "build/eco/src/rtl/cdc_snapshot.sv",
    "build/eco/src/rtl/clock_control.sv",
    "build/eco/src/rtl/core_control.sv",
    "build/eco/src/rtl/reset_control.sv",
    "build/eco/src/rtl/spectrum_engine.sv",
    "build/eco/src/rtl/canakkale_pns.sv"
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
      "build/eco/src/tb/canakkale_pns_tb.sv"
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
