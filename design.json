{
  "top": "dpd_adapter",
  "files": [
    "rtl/dpd_sync.v",
    "rtl/dpd_reset_sync.v",
    "rtl/dpd_clock_gate.v",
    "rtl/dpd_memory_clock_gate.v",
    "rtl/dpd_covariance_bank.v",
    "rtl/dpd_capture_bank.v",
    "rtl/dpd_slope_table.v",
    "rtl/dpd_ahb_slave.v",
    "rtl/dpd_revision.v",
    "rtl/dpd_registers.v",
    "rtl/dpd_capture.v",
    "rtl/dpd_basis.v",
    "rtl/dpd_lane.v",
    "rtl/dpd_lane_tile.v",
    "rtl/dpd_reciprocal.v",
    "rtl/dpd_gain.v",
    "rtl/dpd_coefficients.v",
    "rtl/dpd_sequencer.v",
    "rtl/dpd_spare_group.v",
    "rtl/dpd_adapter.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dpd_adapter_tb",
    "files": [
      "tb/dpd_ahb_master.sv",
      "tb/dpd_ahb_checker.sv",
      "tb/dpd_capture_driver.sv",
      "tb/dpd_coef_monitor.sv",
      "tb/dpd_adapter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=alternate_s",
      "+test=saturation",
      "+test=drift",
      "+test=restart_mid",
      "+test=workload",
      "+test=silence",
      "+test=drift_stale",
      "+test=registers",
      "+test=core_reset,fabric_reset",
      "+test=reset_sweep",
      "+test=no_reference,tref_order,restart_drift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_32x46",
    "dpd_lane_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "update_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
