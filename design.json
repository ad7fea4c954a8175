{
  "top": "vfe",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/round_robin_pick.sv",
    "rtl/register_port.sv",
    "rtl/register_file.sv",
    "rtl/ring_fetcher.sv",
    "rtl/command_buffer.sv",
    "rtl/slice_buffer.sv",
    "rtl/descriptor_table.sv",
    "rtl/record_parser.sv",
    "rtl/reference_scoreboard.sv",
    "rtl/session_scheduler.sv",
    "rtl/completion_arbiter.sv",
    "rtl/dispatch_crossbar.sv",
    "rtl/vfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vfe_tb",
    "files": [
      "tb/vfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=errors",
      "+test=stream",
      "+test=disable",
      "+test=refill",
      "+test=displace",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vfe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_unblock_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
