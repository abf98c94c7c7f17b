# pbuf_sw, functional mode

# Domain clock at the partition pin
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test controls
# Hold test mode low, as the top does in functional modes.
set_case_analysis 0 [get_ports test_mode]

# Hold the scan enable low, so that the chains stay out of functional timing.
set_case_analysis 0 [get_ports scan_en]

# Environment and boundary
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir pbuf_environment.sdc]
source [file join $constraints_dir pbuf_sw.boundary.sdc]
