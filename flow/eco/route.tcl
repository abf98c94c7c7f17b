# Incremental routing of a patched database

source [file join [file dirname [info script]] .. load.tcl]
load_stage patched
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the nets that the patch changed
set touched {}
set net_file [open $build_dir/touched_nets.txt]
foreach line [split [read $net_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    set net [$block findNet $line]
    if {$net eq "NULL"} {
      error "route: net $line is not in the patched database"
    }
    lappend touched $net
  }
}
close $net_file
puts "route: [llength $touched] nets to route again"

# Clear the wires of the changed nets
# Their old wires end at pins that were removed or lead to no pin of a new cell.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Read the places of the violations that a route left
proc violation_places {report} {
  set places {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
      lappend places [list $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  return $places
}

# Route them again
# A DEF keeps no guides, so the whole die is routed globally each round. The detailed router keeps the wires
# of the unchanged nets. Where it leaves a violation, the signal nets of the cells around it are cleared too,
# because their wires can block the way into the pins of a changed net.
set_global_routing_layer_adjustment M1-M7 $route_adjustment
set cleared [dict create]
foreach net $touched {
  dict set cleared [$net getName] 1
}
set window 500
for {set round 1} {$round <= 4} {incr round} {
  global_route -allow_congestion -congestion_report_file $build_dir/congestion_eco.rpt
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
    -droute_end_iter $route_iterations
  set places [violation_places $build_dir/route_drc.rpt]
  puts "route: round $round left [llength $places] violations"
  if {[llength $places] == 0} {
    break
  }
  set units [$block getDbUnitsPerMicron]
  foreach place $places {
    lassign $place x1 y1 x2 y2
    set left [expr {round($x1 * $units) - $window}]
    set bottom [expr {round($y1 * $units) - $window}]
    set right [expr {round($x2 * $units) + $window}]
    set top [expr {round($y2 * $units) + $window}]
    foreach inst [$block getInsts] {
      set bounds [$inst getBBox]
      if {[$bounds xMax] < $left || [$bounds xMin] > $right || [$bounds yMax] < $bottom || [$bounds yMin] > $top} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set cleared [$net getName] 1
      }
    }
  }
  puts "route: [dict size $cleared] nets cleared so far"
}
if {[llength $places]} {
  error "route: [llength $places] violations left after $round rounds"
}
puts "route: [dict size $cleared] nets routed again"
check_antennas

# List the cleared nets for the splice
set out [open $build_dir/cleared_nets.txt w]
puts $out "# Nets whose wires the ECO's route cleared, written by flow/eco/route.tcl"
foreach name [lsort [dict keys $cleared]] {
  puts $out $name
}
close $out

save_stage routed_raw
