# Placement stage

source [file join [file dirname [info script]] load.tcl]
load_stage floorplan
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread the cells
# The placer's own timing repairs are taken back after each of its timing
# iterations. Kept, they left 11,237 of release 1.1's 16,269 buffers at the top,
# which the repairs after placement did not need.
set_placement_padding -global -left $place_pad -right $place_pad
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

# Stitch the chains by location
source $flow_dir/scan_stitch.tcl

# Place again with the chains in
global_placement -incremental -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

# Free the test controls for the electrical repair
# Held constant by the mode, their nets carry no slew, so neither the port
# buffers nor the repair would reach them, while their limits hold in every
# mode. The constraints are read again after the repair.
unset_case_analysis [get_ports {test_mode scan_en}]

# Buffer the ports
# Every port that switches gets a cell of its own, so that its load and drive
# stay the same whatever the logic behind it becomes.
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
if {$place_max_fanout ne ""} {
  set_max_fanout $place_max_fanout [current_design]
}
repair_design -slew_margin $place_slew_margin
detailed_placement
read_sdc $::env(SDC_FILE)

# Repair setup with ideal clocks
# No repair takes buffers out, so that the port buffers stay.
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
detailed_placement
improve_placement
check_placement -verbose

# Report placed timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Stop on gaps in the constraints or the supplies
if {![check_setup -verbose -unconstrained_endpoints -loops -generated_clocks]} {
  error "the constraints leave endpoints or clocks open"
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] register clock pins have no clock, such as [lindex $unclocked 0]"
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![check_power_grid -net [$net getName]]} {
    error "supply [$net getName] is not connected"
  }
}

save_stage placed
