# Pin order

source [file join [file dirname [info script]] load.tcl]
load_stage final

# Find each signal pin's edge and place along it
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set unit [$block getDbUnitsPerMicron]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      [list north [expr {$die_y1 - $y}]] [list south [expr {$y - $die_y0}]] \
      [list east [expr {$die_x1 - $x}]] [list west [expr {$x - $die_x0}]]]
    set edge [lindex [lsort -integer -index 1 $distances] 0 0]
    set along [expr {$edge in {north south} ? $x : $y}]
    lappend rows [list $edge [expr {double($along) / $unit}] [$bterm getName] [[lindex [$bpin getBoxes] 0] getTechLayer]]
  }
}

# Write the pins edge by edge, west to east and south to north
set out [open $build_dir/$level.pins.txt w]
puts $out "# edge position_um pin layer"
puts $out "# The supplies VDD, VDD_SW and VSS are M9 pins at the bump sites, as the LEF gives them."
foreach edge {north east south west} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row side along name layer
    puts $out [format "%-5s %9.3f %s %s" $side $along $name [$layer getName]]
  }
}
close $out
puts "pin order: [llength $rows] pins written to $build_dir/$level.pins.txt"
