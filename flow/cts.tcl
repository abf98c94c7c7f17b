# Clock tree stage

source [file join [file dirname [info script]] load.tcl]
load_stage placed
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# Left on it, they are balanced with the registers or put on a tree of their
# own far ahead of them. They are hung back on afterwards, each through a
# buffer of its own from some levels above the leaf buffers, so that they are
# clocked early and meet their 50 ps hold without delay cells. Their 25 fF
# pins would slow the whole level if hung on it directly.
# An SRAM behind a clock gate of its own is taken off at the gate's clock pin,
# and the gate then stands in for the SRAM's buffer, next to the macro's pin.
set block [ord::get_db_block]
set sram_pins {}
set sram_clocks [dict create]
set sram_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_names} {
    set pin [$inst findITerm clk]
    foreach driver [[$pin getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set pin [[$driver getInst] findITerm CLK]
        dict set sram_gates $pin [$driver getInst]
      }
    }
    lappend sram_pins $pin
    dict set sram_clocks $pin [clock_port $pin]
    $pin disconnect
  }
}

# Build the tree
# Options that only the installed tool knows come from its hook folder.
set clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/clock_tree.tcl]} {
  source $::env(LAYOUT_HOOKS)/clock_tree.tcl
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Find whether a clock pin is fed through a clock gate
proc behind_clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Hang each SRAM clock pin on the buffer of its own clock nearest to it, some
# levels above the leaves, on a branch that no gate stops
set parents [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![string match SDFH* [[$inst getMaster] getName]] || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {[behind_clock_gate $clock_pin]} {
    continue
  }
  foreach leaf_output [[$clock_pin getNet] getITerms] {
    if {![$leaf_output isOutputSignal]} {
      continue
    }
    set input [[$leaf_output getInst] findITerm A]
    if {$input eq "NULL"} {
      continue
    }
    for {set level 1} {$level < $sram_clock_levels} {incr level} {
      foreach driver [[$input getNet] getITerms] {
        if {[$driver isOutputSignal] && [[$driver getInst] findITerm A] ne "NULL"} {
          set input [[$driver getInst] findITerm A]
        }
      }
    }
    foreach parent_output [[$input getNet] getITerms] {
      if {[$parent_output isOutputSignal]} {
        dict set parents [$parent_output getInst] [list [$input getNet] [clock_port $clock_pin]]
      }
    }
  }
}
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  if {$sram_clock_levels == 0} {
    set port_net [[$block findBTerm [dict get $sram_clocks $pin]] getNet]
    if {[dict exists $sram_gates $pin]} {
      set gate [dict get $sram_gates $pin]
      $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]
      $pin connect $port_net
      foreach macro_pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$macro_pin getInst] getMaster] getName] in $macro_names} {
          lassign [$macro_pin getAvgXY] found pin_x pin_y
        }
      }
      $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
      $gate setPlacementStatus PLACED
      puts "clock gate [$gate getName] taken from the port net [$port_net getName]"
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] \
      "clkbuf_sram_[lsearch $sram_pins $pin]"]
    set sram_net [odb::dbNet_create $block "[$buffer getName]_net"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "clock of [[$pin getInst] getName] taken from the port net [$port_net getName] through [$buffer getName]"
    continue
  }
  set best ""
  set best_distance 1e18
  dict for {parent entry} $parents {
    lassign $entry net clock
    if {$clock ne [dict get $sram_clocks $pin]} {
      continue
    }
    lassign [$parent getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {[dict exists $sram_gates $pin]} {
    set gate [dict get $sram_gates $pin]
    $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]
    $pin connect [lindex [dict get $parents $best] 0]
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED
    puts "clock gate [$gate getName] taken from [$best getName],\
      [format %.1f [expr {$best_distance / 1000.0}]] um away"
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] \
    "clkbuf_sram_[lsearch $sram_pins $pin]"]
  set sram_net [odb::dbNet_create $block "[$buffer getName]_net"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [lindex [dict get $parents $best] 0]
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "clock of [[$pin getInst] getName] taken from [$best getName],\
    [format %.1f [expr {$best_distance / 1000.0}]] um away, through [$buffer getName]"
}

# Keep each root buffer off the end of its row
# The straps beside a macro halo touch no row, so a rail's last few microns
# are fed from one side only. At 1.2 GHz the partition's root buffer sat at
# such an end beside an SRAM and dropped 4.2 mV on VSS, against 0.2 mV on
# average. Two strap pitches into the row it draws from straps on both sides.
foreach inst [$block getInsts] {
  if {![string match clkbuf_0_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMin] || [$box yMin] >= [$row_box yMax] ||
        [$box xMin] < [$row_box xMin] || [$box xMin] >= [$row_box xMax]} {
      continue
    }
    set inset [expr {int($root_row_inset * 1000)}]
    set x [$box xMin]
    if {$x - [$row_box xMin] < $inset} {
      set x [expr {[$row_box xMin] + $inset}]
    } elseif {[$row_box xMax] - [$box xMax] < $inset} {
      set x [expr {[$row_box xMax] - $inset - [$box dx]}]
    }
    set old_x [$box xMin]
    if {$x != $old_x} {
      $inst setLocation $x [$box yMin]
      puts "root buffer [$inst getName] moved [format %.2f [expr {($x - $old_x) / 1000.0}]] um from its row's end"
    }
    break
  }
}

# Time ports against the built tree
# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_corner_references
estimate_parasitics -placement
report_clock_skew
report_clock_latency
foreach pin $sram_pins {
  report_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
}

# Repair setup, then hold
# Options of hold repair that only the installed tool knows come from its hook folder.
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/hold_repair.tcl]} {
  source $::env(LAYOUT_HOOKS)/hold_repair.tcl
}
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose

# Report clocked timing
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

save_stage cts
