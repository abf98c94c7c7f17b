{
  "top": "pbuf_sw",
  "files": [
    "rtl/pbuf_clock_gate.sv",
    "rtl/pbuf_sram_256x128.sv",
    "rtl/pbuf_bank.sv",
    "rtl/pbuf_sw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pbuf_sw_tb",
    "files": [
      "tb/pbuf_tb_pkg.sv",
      "tb/pbuf_sw_monitor.sv",
      "tb/pbuf_sw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+seed=1 +sram_clock=gated",
      "+seed=2 +sram_clock=gated",
      "+seed=3 +sram_clock=gated"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/pbuf_ref.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pbuf_sw.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
