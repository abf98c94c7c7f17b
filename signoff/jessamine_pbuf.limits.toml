# jessamine_pbuf, the top level: limits from the specification

kind = "block"
kit = "asap7"

# Planned size of this level's own logic, pbuf_sw excluded: twice the estimate of 44,000
cells = 88000

# 3% at 1.25 times streaming power is 2.4% at streaming power; pbuf_sw takes 0.4% of it
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func", "func_swoff"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "func_swoff"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Engine ports
[[timing.port]]
name = ["eng*"]
modes = ["func", "func_swoff"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

# Power handshake
[[timing.port]]
name = ["sw_pwr_req", "sw_pwr_ack"]
modes = ["func", "func_swoff"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot", "prdata", "pready", "pslverr"]
modes = ["func", "func_swoff"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Random-page streaming on all four ports, every bank powered: write, read back, free
[[goal]]
figure = "bench_lines_per_cycle"
min = 2.5

# The same with writes only: write, free
[[goal]]
figure = "bench_write_lines_per_cycle"
min = 2.5

# Read on a cache hit without bank conflict, acceptance to data
[[goal]]
figure = "bench_read_latency_cycles"
max = 7

# Outline at RTL freeze: cells, taps and macros of both levels at 53% of the core, 1.6:1 wide
[[goal]]
figure = "die_area_um2"
max = 40150

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.584
max = 1.616
