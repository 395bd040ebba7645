{
  "top": "dpd_lane_tile",
  "files": [
    "rtl/dpd_clock_gate.v",
    "rtl/dpd_covariance_bank.v",
    "rtl/dpd_lane.v",
    "rtl/dpd_spare_group.v",
    "rtl/dpd_lane_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": []
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
