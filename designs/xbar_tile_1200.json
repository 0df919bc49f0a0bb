{
  "top": "xbar_tile",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_rotator.sv",
    "rtl/xbar_lane_input.sv",
    "rtl/xbar_tile_control.sv",
    "rtl/xbar_staging.sv",
    "rtl/xbar_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "xbar_tb",
    "files": [
      "rtl/xbar_clock_mux.sv",
      "rtl/xbar_reset_sync.sv",
      "rtl/xbar_front_end.sv",
      "rtl/xbar_port_control.sv",
      "rtl/xbar_start_control.sv",
      "rtl/xbar_address_diagonal.sv",
      "rtl/xbar_cell_done.sv",
      "rtl/xbar_config.sv",
      "rtl/xbar_top.sv",
      "model/xbar_model.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=threshold",
      "+test=errors",
      "+test=cut_wait",
      "+test=config",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=reset +seed=3",
      "+test=random +seed=4 +scan_period_ns=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/xbar_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar_tile_1200/setup.tcl",
    "sdc": [
      "constraints/xbar_tile_1200.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_write_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
