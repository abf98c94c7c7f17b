# pbuf_sw, the VDD_SW partition: limits from the specification

kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 6,000
cells = 12000

# Its share of the 2.4% that the two levels add up to on VDD_SW and VSS
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Partition outline at RTL freeze, as the top floorplan holds it
[[goal]]
figure = "die_area_um2"
max = 9870
