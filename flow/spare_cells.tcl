# Spare cells

set block [ord::get_db_block]
set core [$block getCoreArea]
set tie_master [[ord::get_db] findMaster $spare_tie]
set row_site [[lindex [$block getRows] 0] getSite]

# Collect the spare masters of one group
set group_masters {}
set group_width 0
foreach {name count} $spare_group {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name is not in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_masters $master
    incr group_width [$master getWidth]
    foreach term [$master getMTerms] {
      if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
        incr group_width [$tie_master getWidth]
      }
    }
  }
}

# Fold each group into three rows
# A group in one row is wider than the 10 um of free rows in the channels
# between the top's banks, which would then get no spares.
set group_rows 3
set site_width [$row_site getWidth]
set row_width [expr {int(ceil(double($group_width) / $group_rows / $site_width)) * $site_width}]

# Collect the row segments that a folded group fits in
# Rows are cut at the macros and their halos, so an anchor on a row keeps the
# group clear of every SRAM and, at the top, of u_sw.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $row_width} {
    lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Find the row point nearest to a grid point where a folded group fits
proc nearest_row_point {x y} {
  set best {}
  set best_distance 1e18
  foreach segment $::segments {
    lassign $segment x0 y0 x1 y1
    set row_x [expr {min(max($x, $x0 + $::row_width / 2), $x1 - $::row_width / 2)}]
    set row_y [expr {($y0 + $y1) / 2}]
    set distance [expr {hypot($row_x - $x, $row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x $row_y $segment]
    }
  }
  return $best
}

# Lay the group anchors on a regular grid
# Each grid point that falls on a macro moves to the nearest row. Grid points
# on rows are taken first, and a moved point only where no anchor lies within
# three quarters of the pitch, so that a narrow channel between SRAMs gets one
# column of groups and not two.
set pitch [expr {round($spare_pitch * 1000)}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set lines [expr {max(1, round(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]
set candidates {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set y [expr {[$core yMin] + ($line + 0.5) * $step_y}]
    set point [nearest_row_point $x $y]
    if {$point ne ""} {
      lassign $point anchor_x anchor_y
      lappend candidates [list [expr {hypot($anchor_x - $x, $anchor_y - $y)}] $point]
    }
  }
}
set anchors {}
foreach candidate [lsort -real -index 0 $candidates] {
  set point [lindex $candidate 1]
  lassign $point anchor_x anchor_y
  set taken 0
  foreach anchor $anchors {
    if {hypot([lindex $anchor 0] - $anchor_x, [lindex $anchor 1] - $anchor_y) < 0.75 * $pitch} {
      set taken 1
      break
    }
  }
  if {!$taken} {
    lappend anchors $point
  }
}
puts "spare cells: grid of $columns x $lines at [format %.1f [expr {$step_x / 1000}]] x\
  [format %.1f [expr {$step_y / 1000}]] um, [llength $anchors] groups"

# Create, tie and place each group
# Every input of a spare gets a tie-low cell of its own, and every output
# stays open. The clock tree stage gives each load of a tie its own tie cell
# anyway, since the DEF between stages keeps no dont_touch, so a tie shared by
# several pins would not last. Each spare follows its ties along the anchor's
# row and the rows above and below it, and the detailed placement after
# repair makes them legal.
set list_file [open $build_dir/spare_cells.txt w]
puts $list_file "# Spare cells of $level, written by flow/spare_cells.tcl: name master group x_um y_um"
set spares {}
set gates {}
set ties {}
set tie_nets {}
set group 0
foreach anchor $anchors {
  lassign $anchor anchor_x anchor_y segment
  set left [expr {[lindex $segment 0] +
    int(($anchor_x - $row_width / 2 - [lindex $segment 0]) / $site_width) * $site_width}]
  set x $left
  set fold 0
  set counts [dict create]
  foreach master $group_masters {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    dict incr counts $kind
    set name "${spare_prefix}_${group}_${kind}_[expr {[dict get $counts $kind] - 1}]"
    set inst [odb::dbInst_create $block $master $name]
    lappend spares $inst
    if {![regexp $spare_sequential [$master getName]]} {
      lappend gates $inst
    }
    set members {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set tie [odb::dbInst_create $block $tie_master "${name}_${pin}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_${pin}_tie_net"]
      foreach tie_iterm [$tie getITerms] {
        if {[$tie_iterm isOutputSignal]} {
          $tie_iterm connect $tie_net
        }
      }
      $iterm connect $tie_net
      lappend ties $tie
      lappend tie_nets $tie_net
      lappend members $tie
    }
    lappend members $inst

    # Start the next row when this spare and its ties overrun the row width
    set width 0
    foreach member $members {
      incr width [[$member getMaster] getWidth]
    }
    if {$x > $left && $x + $width > $left + $row_width} {
      incr fold
      set x $left
    }
    set y [expr {[lindex $segment 1] + ($fold + 1) / 2 * ($fold % 2 ? 1 : -1) * [$row_site getHeight]}]
    foreach member $members {
      $member setLocation $x $y
      $member setPlacementStatus PLACED
      incr x [[$member getMaster] getWidth]
    }
    puts $list_file [format "%s %s %d %.3f %.3f" $name [$master getName] $group \
      [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {$y / 1000.0}]]
  }
  incr group
}
close $list_file

# Keep the spares and their ties through the repair of this stage
# A held flip-flop would stop the clock tree builder, so flip-flops and clock
# gates are left free. Tied at their clock pins and driving nothing, they are
# on no timing path that a repair would change.
set_dont_touch [get_cells [lmap inst [concat $gates $ties] {$inst getName}]]
set_dont_touch [get_nets [lmap net $tie_nets {$net getName}]]
puts "spare cells: [llength $spares] spares in $group groups, [llength $gates] of them gates,\
  with [llength $ties] tie cells"
