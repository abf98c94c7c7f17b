# Timing ECO stage

source [file join [file dirname [info script]] load.tcl]
load_stage routed
read_constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Extract the routed wires
# The kit has one set of extraction rules, so both corners read the same SPEF.
proc read_wires {} {
  foreach timing_corner $::timing_corners {
    read_spef -corner $timing_corner $::build_dir/eco.spef
  }
}

proc extract_wires {} {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/eco.spef
  read_wires
}

extract_wires
read_corner_references
read_wires
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

# Note the placement before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Rebuild the guides
# A DEF keeps no guides, so the whole die is routed globally once more before
# the incremental session starts. The detailed wires stay as they are.
set_global_routing_layer_adjustment M1-M7 $route_adjustment
global_route -allow_congestion
global_route -start_incremental

# Read the options of hold repair
# Options that only the installed tool knows come from its hook folder.
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/hold_repair.tcl]} {
  source $::env(LAYOUT_HOOKS)/hold_repair.tcl
}

# Repair setup, then hold, on the extracted wires
# Setup is repaired with a margin, because the nets routed again come out
# longer than the repair's estimate of them, and hold repair keeps that
# margin. Without it the partition's hold buffers on the grant inputs took
# its setup from +21.4 to +5.4 ps. Hold at the SRAM clock pins is repaired to
# a larger margin, because sign-off reads those paths about 5 ps under this
# stage's view.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal

# Give the slack above the margin back as power
# Cells sized up at placement for paths that met with room to spare are
# sized down or moved to a higher threshold. Between two runs of the top
# whose only difference was the partition's timing view, placement sized up
# 11,307 cells in one and 9,316 in the other, and the top drew 0.72 mW more.
set kept_setup_margin $eco_setup_margin
if {$recover_power_margin ne ""} {
  repair_timing -recover_power 100 -setup_margin $recover_power_margin
  set kept_setup_margin $recover_power_margin
}
set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins *u_macro/clk]
repair_timing -hold -hold_margin $hold_margin -setup_margin $kept_setup_margin {*}$hold_repair_options
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_wires

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clear the wires of every net on a new, resized or moved cell
# Their old wires would end at pins that are no longer there.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added,\
  [dict size $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
  -droute_end_iter $route_iterations
route_until_clean $build_dir/eco_drc.rpt
check_antennas

# Report the repaired timing on new extraction
extract_wires
read_corner_references
read_wires
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage eco
