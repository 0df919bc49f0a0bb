{
  "top": "xbar_top",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_clock_mux.sv",
    "rtl/xbar_reset_sync.sv",
    "rtl/xbar_rotator.sv",
    "rtl/xbar_lane_input.sv",
    "rtl/xbar_tile_control.sv",
    "rtl/xbar_staging.sv",
    "rtl/xbar_tile.sv",
    "rtl/xbar_front_end.sv",
    "rtl/xbar_port_control.sv",
    "rtl/xbar_start_control.sv",
    "build/reset/rtl/xbar_address_diagonal.sv",
    "rtl/xbar_cell_done.sv",
    "build/reset/rtl/xbar_config.sv",
    "build/reset/rtl/xbar_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xbar_tb",
    "files": [
      "build/reset/model/xbar_model.sv",
      "build/reset/tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=threshold",
      "+test=errors",
      "+test=cut_wait",
      "+test=config",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=reset +seed=3",
      "+test=reset_done",
      "+test=random +seed=4 +scan_period_ns=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/reset/model/xbar_model.sv",
  "macros": [
    "xbar_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar_top/setup.tcl",
    "sdc": [
      "constraints/xbar_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_write_pct",
    "claimed": 100.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
