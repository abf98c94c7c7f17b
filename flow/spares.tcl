# Spare cell stage

source [file join [file dirname [info script]] load.tcl]
load_stage eco
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Lock every cell of the design
# The spares go into free sites around them, after the last timing repair, so
# that no repair has to work around the spares and none of them moves a cell.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}

# Rebuild the guides
# A DEF keeps no guides, so the whole die is routed globally once more before
# the incremental session starts. The detailed wires stay as they are.
set_global_routing_layer_adjustment M1-M7 $route_adjustment
global_route -allow_congestion
global_route -start_incremental

# Add the spare cells and their ties
source $flow_dir/spare_cells.tcl
check_placement -verbose

# Hold the design's wires
# The router otherwise redraws small patches of wire all over the die, some of
# which then break the spacing to their own pins, so the routed nets of the
# design count as fixed while the ties are routed.
set held [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED"} {
    $net setWireType FIXED
    dict set held [$net getName] $net
  }
}

# Route the tie nets
global_route -end_incremental -congestion_report_file $build_dir/congestion_spares.rpt
detailed_route -output_drc $build_dir/spares_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
  -droute_end_iter $route_iterations

# Route the ties until they are clean and clear of the spares' contacts
# A round first takes the router's violations: it routes the tie nets that
# they name again, and moves every spare or tie within a micron of one to
# other free sites. The design's wires stay held, because the router redraws
# freed wires with new spacing faults. With no violation left, a round looks
# for M1 patches of the ties. Where the router joins several pins of one cell
# on M1 it can widen the wire with a patch, and over the cell's pin contacts
# the wider metal breaks the deck's contact rule (V0.M1.AUX.3), which the
# router does not know. Such a spare moves too, and its tie is routed again.
set lef_arguments {}
foreach lef $cell_lefs {
  lappend lef_arguments --lef $lef
}
set clean 0
set move_counts [dict create]
for {set round 1} {$round <= 12} {incr round} {
  set handle [open $build_dir/spares_drc.rpt]
  set text [read $handle]
  close $handle
  set names {}
  set moves {}
  set markers [regexp -all -inline {bbox = \(\s*([-0-9.]+), ([-0-9.]+)\s*\) - \(\s*([-0-9.]+), ([-0-9.]+)\s*\)} $text]
  if {[llength $markers] > 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      lappend names $name
    }
    foreach {match x0 y0 x1 y1} $markers {
      foreach inst $added {
        set box [$inst getBBox]
        if {[$box xMax] >= round(($x0 - 1.0) * 1000) && [$box xMin] <= round(($x1 + 1.0) * 1000) &&
            [$box yMax] >= round(($y0 - 1.0) * 1000) && [$box yMin] <= round(($y1 + 1.0) * 1000)} {
          lappend moves [$inst getName]
        }
      }
    }
    set cause "[expr {[llength $markers] / 5}] routing violations"
  } else {
    write_def $build_dir/spares_patches.def
    set found [exec python3 [file join $flow_dir .. scripts tie_patches.py] $build_dir/spares_patches.def \
      {*}$lef_arguments]
    file delete $build_dir/spares_patches.def
    set moves [lmap {match name} [regexp -all -inline {under-patch (\S+)} $found] {set name}]
    set cause [lindex [split $found \n] 0]
    if {[llength $moves] == 0} {
      puts "spares: round $round, $cause"
      set clean 1
      break
    }
  }

  # Move the spares named and route the ties again
  # A spare moved for a second time is aimed 2 um further off each time, west
  # and east in turn. The free site next to its last one gave the router the
  # same M1 patch, and at the top one OAI21 went back and forth for 12 rounds.
  global_route -start_incremental
  foreach name [lsort -unique $moves] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    dict incr move_counts $name
    set count [dict get $move_counts $name]
    set shift [expr {($count - 1) * 2000 * ($count % 2 ? 1 : -1)}]
    place_cell $inst [expr {$x + $shift}] $y
    puts "spares: round $round moves $name to ([expr {[lindex [$inst getLocation] 0] / 1000.0}],\
      [expr {[lindex [$inst getLocation] 1] / 1000.0}]) um"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  set routed 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [lsearch -exact $tie_nets $net] >= 0 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr routed
    }
  }
  puts "spares: round $round, $cause; [llength [lsort -unique $moves]] spares or ties moved,\
    $routed tie nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/spares_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
    -droute_end_iter $route_iterations
}
if {!$clean} {
  error "spares: the ties are not clean and clear of the spares' contacts after 12 rounds"
}

dict for {name net} $held {
  $net setWireType ROUTED
}
write_spare_list
check_antennas

# Check the wiring with the router's own check
source $::env(LAYOUT_HOOKS)/route_check.tcl
set handle [open $build_dir/route_check.rpt]
set violations [regexp -all -line {^\s*bbox =} [read $handle]]
close $handle
if {$violations > 0} {
  error "spares: $violations routing violations left, see $build_dir/route_check.rpt"
}
puts "spares: [llength $tie_nets] tie nets routed, route clean"

# Stop if a cell of the design moved, changed or went away
set changed {}
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" ||
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [lrange $entry 0 2]} {
    lappend changed $name
  } else {
    $inst setPlacementStatus [lindex $entry 3]
  }
}
if {[llength $changed] > 0} {
  error "spares: [llength $changed] cells of the design changed, such as [lindex $changed 0]"
}
puts "spares: [dict size $before] cells of the design kept as they were,\
  [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"

save_stage spares
