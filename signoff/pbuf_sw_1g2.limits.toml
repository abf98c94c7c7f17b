# pbuf_sw, the VDD_SW partition, at the 1.2 GHz speed grade: limits from the specification, with the core
# clock at 1.2 GHz

kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 6,000
cells = 12000

# Its share of the 2.4% that the two levels add up to on VDD_SW and VSS
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M7"

# The specification's 3 mW per data macro at 1.0 GHz, scaled with the clock
[power]
macro_mw.fakeram_256x128 = 3.6

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Partition outline of the 1.0 GHz grade, as the top floorplan holds it
[[goal]]
figure = "die_area_um2"
max = 9870
