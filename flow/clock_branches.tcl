# Clock tree by branch

source [file join [file dirname [info script]] load.tcl]
set stage $::env(STAGE)
load_stage $stage
read_constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Read the extracted wires of a finished layout, or estimate them
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

# Walk the tree of clk from its pin, level by level
set block [ord::get_db_block]
set levels [dict create]
set sinks {}
set queue [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net depth
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    set output ""
    if {[regexp {^(BUF|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
      dict lappend levels $depth [list [$inst getName] $master $x $y $arrival [llength [[$output getNet] getITerms]]]
      lappend queue [list [$output getNet] [expr {$depth + 1}]]
    } else {
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      lappend sinks [list [$inst getName] $master $x $y $arrival $depth]
    }
  }
}

# Report each level of buffers
dict for {depth cells} $levels {
  set arrivals [lmap cell $cells {lindex $cell 4}]
  puts [format "level %d: %d cells, arrival %.1f to %.1f ps" $depth [llength $cells] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  if {[llength $cells] <= 12} {
    foreach cell $cells {
      puts [format "  %-32s %-22s at %6.1f %6.1f um, %6.1f ps, fanout %d" {*}$cell]
    }
  }
}

# Report the sinks by band of the floorplan
# The bands follow the top's floorplan; u_sw and the SRAMs are reported one by one.
proc band {x y master} {
  if {$master eq "pbuf_sw" || [string match fakeram* $master]} {
    return macro
  }
  if {$::level eq "pbuf_sw"} {
    return [expr {$y > 86 ? "strip above the banks" : "bank channels"}]
  }
  if {$y > 118} {
    return "port band"
  }
  return [expr {$y > 88 ? "arbiter row" : "bank row"}]
}
set bands [dict create]
foreach sink $sinks {
  lassign $sink name master x y arrival
  set band [band $x $y $master]
  if {$band eq "macro"} {
    puts [format "sink %-30s %-16s %6.1f ps" $name $master $arrival]
  } else {
    dict lappend bands $band $arrival
  }
}
dict for {band arrivals} $bands {
  puts [format "band %-22s %5d registers, arrival %.1f to %.1f ps, mean %.1f ps" $band [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
