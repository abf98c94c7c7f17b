# Endpoint slack at global route

source [file join [file dirname [info script]] load.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "held"}]
load_stage $stage
read_constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally as the routing stage does, and time on its wires
set_global_routing_layer_adjustment M1-M7 $route_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# List every endpoint below the threshold with its worst path
# The path's cell count, largest fanout and wire length show its cause in the
# table, and the worst paths are printed in full for reading.
proc pin_location {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [sta::sta_to_db_port [get_port [get_full_name $pin]]]
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  set location [[sta::sta_to_db_pin $pin] getAvgXY]
  if {[lindex $location 0]} {
    return [lrange $location 1 2]
  }
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

set threshold [expr {[info exists ::env(SLACK_THRESHOLD_PS)] ? $::env(SLACK_THRESHOLD_PS) : 0.0}]
set out [open $::env(ENDPOINT_FILE) w]
puts $out "endpoint\tstartpoint\tslack_ps\tcells\tmax_fanout\twire_um\tskew_ps"
set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $threshold -sort_by_slack]
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set pins [lreverse [[$path_end path] pins]]
  set pins [lrange $pins [lsearch -exact $pins $start] end]
  set cells 0
  set max_fanout 0
  set wire 0
  set previous {}
  foreach pin $pins {
    set location [pin_location $pin]
    if {$previous ne {}} {
      incr wire [expr {abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
    }
    set previous $location
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      incr cells
      set net [get_nets -of_objects $pin]
      if {$net ne {}} {
        set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set max_fanout [expr {max($max_fanout, $fanout)}]
      }
    }
  }
  puts $out [format "%s\t%s\t%.1f\t%d\t%d\t%.1f\t%.1f" [get_full_name [$path_end pin]] \
    [get_full_name $start] [expr {[$path_end slack] * 1e12}] $cells $max_fanout \
    [expr {$wire / 1000.0}] [expr {[$path_end clk_skew] * 1e12}]]
}
close $out
puts "endpoints below $threshold ps: [llength $path_ends]"

# Print the worst paths in full
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1

# List the worst slack at each partition pin
# At the top these are u_sw's pins, in the partition its ports. The budgets
# of the partition are split from the two lists.
if {[info exists ::env(BOUNDARY_FILE)]} {
  set out [open $::env(BOUNDARY_FILE) w]
  puts $out "pin\tdirection\tslack_ps"
  if {$level eq "jessamine_pbuf"} {
    set boundary [get_pins u_sw/*]
  } else {
    set boundary [get_ports *]
  }
  foreach pin $boundary {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    puts $out [format "%s\t%s\t%.1f" [get_full_name $pin] [get_property $pin direction] $slack]
  }
  close $out
}
