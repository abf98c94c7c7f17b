# Timing check of a patched database, with repair where a path misses

source [file join [file dirname [info script]] .. load.tcl]
load_stage routed
read_constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Extract the routed wires
# The kit has one set of extraction rules, so both corners read the same SPEF.
proc extract_wires {} {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/eco.spef
  foreach timing_corner $::timing_corners {
    read_spef -corner $timing_corner $::build_dir/eco.spef
  }
}

proc report_timing_state {label} {
  puts "timing: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
}

# Report the paths through the changed registers
proc report_changed_paths {} {
  set registers {}
  set register_file [open $::env(ECO_REGISTERS)]
  foreach line [split [read $register_file] "\n"] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
      lappend registers $line
    }
  }
  close $register_file
  foreach register $registers {
    set pins [get_pins -quiet "[string map {. \\.} $register]\$*/D"]
    foreach pin $pins {
      puts "timing: paths into [get_full_name $pin]"
      report_checks -path_delay max -to $pin -format full_clock_expanded
      report_checks -path_delay min -to $pin -format full_clock_expanded
    }
  }
}

# Check the spliced wiring
# The routing check is the router's own, so it stands among the hooks. Without it the stage stops.
if {![info exists ::env(LAYOUT_HOOKS)] || ![file exists $::env(LAYOUT_HOOKS)/route_check.tcl]} {
  error "timing: no routing check in the hook folder"
}
source $::env(LAYOUT_HOOKS)/route_check.tcl
set handle [open $build_dir/route_check.rpt]
set violations [regexp -all -line {^\s*bbox =} [read $handle]]
close $handle
puts "timing: the spliced wiring has $violations routing violations"
if {$violations > 0} {
  error "timing: the spliced wiring breaks the rules in $violations places"
}

# Save the routed wires before extraction, which drops the router's patches
save_stage eco

extract_wires
report_timing_state "after the patch"
report_changed_paths
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]

# Repair only a miss
# The release left ends with less hold slack than the flow's repair margin, and a repair to that margin would
# change cells that the patch did not touch.
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "timing: setup [format %.1f $setup_slack] ps and hold [format %.1f $hold_slack] ps met, nothing repaired"
  exit 0
}

# Note the placement before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_global_routing_layer_adjustment M1-M7 $route_adjustment
global_route -allow_congestion
global_route -start_incremental

set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/hold_repair.tcl]} {
  source $::env(LAYOUT_HOOKS)/hold_repair.tcl
}
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
}
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin 0 {*}$hold_repair_options
}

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

# Clear and route the nets of new, resized or moved cells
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
puts "timing: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added,\
  [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/congestion_timing.rpt
detailed_route -output_drc $build_dir/timing_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
  -droute_end_iter $route_iterations
check_antennas

extract_wires
report_timing_state "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage eco
