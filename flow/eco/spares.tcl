# Spare cells wired into a routed top

source [file join [file dirname [info script]] .. load.tcl]
read_def $::env(START_DEF)
source $::flow_dir/$::level/supplies.tcl
hold_isolation_nets
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

# Index the registers and the spare cells
set registers [dict create]
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "${spare_prefix}_*" $name] && ![string match *_tie $name]} {
    lappend spares $inst
  } elseif {[[$inst getMaster] isSequential]} {
    dict lappend registers [lindex [split [string map {\\ {}} $name] \$] 0] $inst
  }
}
puts "spares: [llength $spares] spare cells, [dict size $registers] registers"

proc find_register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "spares: register $name is not one flip-flop of the routed database"
  }
  return [dict get $::registers $name]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "spares: net [$net getName] has no driving cell"
}

# Walk back from a register pin through the driving gates
# Each step names the master that must drive the net and the input pin to follow, so that a netlist that
# differs from the one the mapping was read from stops the stage instead of wiring the wrong net.
proc trace_pin {register pin args} {
  set iterm [[find_register $register] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "spares: register $register has no net on pin $pin"
  }
  foreach step $args {
    lassign $step master_prefix next_pin
    set inst [[net_driver [$iterm getNet]] getInst]
    set master [[$inst getMaster] getName]
    if {![string match "${master_prefix}x*" $master]} {
      error "spares: [$inst getName] ($master) drives [[$iterm getNet] getName], where a $master_prefix cell was expected"
    }
    set iterm [$inst findITerm $next_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "spares: [$inst getName] has no net on pin $next_pin"
    }
  }
  return $iterm
}

proc trace_net {register pin args} {
  return [[trace_pin $register $pin {*}$args] getNet]
}

# Net at the head of a chain of buffers
proc buffer_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [[net_driver $net] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  error "spares: no end to the buffers before [$net getName]"
}

# Output net of the one inverter that reads a net
proc inverted {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match INVx* $master]} {
      lappend found [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {[llength $found] != 1} {
    error "spares: [llength $found] inverters read [$net getName], where one was expected"
  }
  return [lindex $found 0]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_tie {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  return [string match $::spare_tie [[[$driver getInst] getMaster] getName]]
}

# A spare is free while every input is still on its tie
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![is_tie [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

# Take the free spare of a master nearest to the cells it joins
proc pick_spare {master anchors} {
  set x 0.0
  set y 0.0
  foreach anchor $anchors {
    lassign [center $anchor] ax ay
    set x [expr {$x + $ax / [llength $anchors]}]
    set y [expr {$y + $ay / [llength $anchors]}]
  }
  set best ""
  set best_distance 0
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne $master || [dict exists $::used [$inst getName]] || ![is_free $inst]} {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no free $master left"
  }
  return $best
}

set used [dict create]
set touched [dict create]
set joined [dict create]
set new_nets [dict create]

proc new_net {name} {
  set net [odb::dbNet_create $::block "${::prefix}_$name"]
  dict set ::new_nets $name $net
  dict set ::touched [$net getName] 1
  return $net
}

# Wire one spare: role, master, cells it joins, then pin and net pairs
# Each input leaves its tie, whose wire goes with it. Pins not named stay tied.
proc use_spare {role master anchors args} {
  set inst [pick_spare $master $anchors]
  dict set ::used [$inst getName] [list $role $master $args]
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spares: $master has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {![is_tie $old]} {
        error "spares: [$inst getName]/$pin is on [$old getName], not on a tie"
      }
      $iterm disconnect
      dict set ::touched [$old getName] 1
    }
    $iterm connect $net
    dict set ::joined [$net getName] 1
  }
  lassign [center $inst] x y
  puts [format "spares: %-12s %-22s at (%.2f, %.2f) um" $role [$inst getName] [expr {$x / $::units}] \
    [expr {$y / $::units}]]
  return $inst
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$old getName] 1
  dict set ::joined [$net getName] 1
  puts "spares: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$old getName] to [$net getName]"
}

# Route the release globally
# A DEF keeps no guides, so the whole die is routed once as the flow did. The edits below then form an
# incremental session, whose end routes only the nets they touch.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M1-M7 $route_adjustment
global_route -allow_congestion -congestion_report_file $build_dir/congestion_release.rpt
global_route -start_incremental

# Wire the spares
source $::env(ECO_WIRING)

# List the changed nets for the route
# A net that lost a pin is routed again. One that only gained pins keeps its wires, and the router joins
# the new pins to them.
set out [open $build_dir/touched_nets.txt w]
puts $out "# Nets that lost a pin or are new, written by flow/eco/spares.tcl"
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
set out [open $build_dir/joined_nets.txt w]
puts $out "# Nets that only gained pins, written by flow/eco/spares.tcl"
foreach name [lsort [dict keys $joined]] {
  if {![dict exists $touched $name]} {
    puts $out $name
  }
}
close $out
puts "spares: [dict size $used] spares used, [dict size $touched] nets lost a pin or are new, [llength [lsort -unique [concat [dict keys $touched] [dict keys $joined]]]] nets changed"

# List the used spares with their new connections
set out [open $build_dir/used_spares.txt w]
puts $out "# Spare cells wired by the ECO, written by flow/eco/spares.tcl: name master role pin=net ..."
foreach name [lsort -dictionary [dict keys $used]] {
  lassign [dict get $used $name] role master pins
  set inst [$block findInst $name]
  set line [list $name $master $role]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![is_tie $net]} {
      lappend line "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $out [join $line " "]
}
close $out

save_stage patched

# Route the changed nets
# A net that lost a pin loses its wires. The others keep theirs, and the router joins the new pins to them.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/congestion_eco.rpt
set routed_nets [lsort -unique [concat [dict keys $touched] [dict keys $joined]]]
detailed_route -no_timing -first_nets $routed_nets -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer M1 -top_routing_layer M7 -droute_end_iter $route_iterations
route_until_clean $build_dir/route_drc.rpt
check_antennas

# List the routed nets for the splice
set out [open $build_dir/cleared_nets.txt w]
puts $out "# Nets that the ECO routed, written by flow/eco/spares.tcl"
foreach name $routed_nets {
  puts $out $name
}
close $out
save_stage routed_raw
