{
  "top": "snowfinch_mce",
  "files": [
    "rtl/mce_reset_sync.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_sram_rf64x64.sv",
    "rtl/mce_sram_rf128x64.sv",
    "rtl/mce_sram_sp64x256.sv",
    "rtl/mce_block_tracker.sv",
    "rtl/mce_delay_ring.sv",
    "rtl/mce_weight_banks.sv",
    "rtl/mce_combiner.sv",
    "rtl/mce_cfg_decoder.sv",
    "rtl/mce_cfg_crossing.sv",
    "rtl/mce_core_config.sv",
    "rtl/mce_pilot_capture.sv",
    "rtl/mce_ls_estimator.sv",
    "rtl/mce_smoothing.sv",
    "rtl/mce_refresh_control.sv",
    "rtl/mce_estimation.sv",
    "rtl/mce_reciprocal.sv",
    "rtl/mce_regfile.sv",
    "rtl/mce_fast_add.sv",
    "rtl/mce_fast_mul.sv",
    "rtl/mce_engine.sv",
    "rtl/mce_weight_writer.sv",
    "rtl/mce_update_engines.sv",
    "rtl/snowfinch_mce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snowfinch_mce_tb",
    "files": [
      "tb/snowfinch_mce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=cfg_packets",
      "+test=restart_k",
      "+test=cfg_timing +cfg_phase_ps=0",
      "+test=cfg_timing +cfg_phase_ps=1700",
      "+test=stream_errors",
      "+test=arith_limits",
      "+test=short_reset",
      "+test=early_pilot",
      "+test=reset_clear"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mce_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
