{
  "top": "jessamine_pbuf",
  "files": [
    "rtl/pbuf_pkg.sv",
    "rtl/pbuf_sync.sv",
    "rtl/pbuf_reset_sync.sv",
    "rtl/pbuf_clock_gate.sv",
    "rtl/pbuf_clamp.sv",
    "rtl/pbuf_sram_256x128.sv",
    "rtl/pbuf_sram_256x32.sv",
    "rtl/pbuf_tcache.sv",
    "rtl/pbuf_port.sv",
    "rtl/pbuf_walk.sv",
    "rtl/pbuf_alloc.sv",
    "rtl/pbuf_bank_arb.sv",
    "rtl/pbuf_bank.sv",
    "rtl/pbuf_sw.sv",
    "rtl/pbuf_power_seq.sv",
    "rtl/pbuf_apb.sv",
    "rtl/pbuf_regs.sv",
    "rtl/jessamine_pbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {"top": "pbuf_tb", "files": ["tb/pbuf_tb_pkg.sv", "tb/pbuf_ref.sv", "tb/pbuf_power_ctl.sv", "tb/pbuf_tb.sv"], "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps", "plusargs": ["+test=workload", "+test=write_stream", "+test=latency", "+test=random +seed=1", "+test=exhaust", "+test=power +seed=1", "+test=resets +seed=1 +watchdog=400000", "+test=apb", "+test=free_race", "+test=random +seed=2", "+test=power +seed=2", "+test=races"]},
  "spec": "doc/spec.rst",
  "model": "tb/pbuf_ref.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "pbuf_sw"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/jessamine_pbuf.func.sdc"]},
  "goal": {"figure": "bench_lines_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
