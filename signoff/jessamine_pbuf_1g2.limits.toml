# jessamine_pbuf, the top level, at the 1.2 GHz speed grade: limits from the specification, with the core
# clock at 1.2 GHz. Everything that does not follow the clock is as at 1.0 GHz.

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

# The specification's 3 mW per data macro and 1 mW per page-table macro at 1.0 GHz, scaled with the clock
[power]
macro_mw.fakeram_256x128 = 3.6
macro_mw.fakeram7_256x32 = 1.2

# Functional clocks: the core at 1.2 GHz, APB at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "func_swoff"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "func_swoff"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Engine ports: the outside keeps its share of the period, 450 and 500 ps of 1.0 ns
[[timing.port]]
name = ["eng*"]
modes = ["func", "func_swoff"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.0]

# Power handshake: 400 ps of 1.0 ns
[[timing.port]]
name = ["sw_pwr_req", "sw_pwr_ack"]
modes = ["func", "func_swoff"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# APB, on its own 100 MHz clock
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

# The outline of the 1.0 GHz grade, so that the slice drops into the same chip floorplan
[[goal]]
figure = "die_area_um2"
max = 40150

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.584
max = 1.616
