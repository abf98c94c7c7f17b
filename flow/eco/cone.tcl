# Fan-in cones of a functional ECO

source [file join [file dirname [info script]] .. load.tcl]
load_netlist $::env(NETLIST)
set block [ord::get_db_block]

# Registers keep their names through synthesis, but the suffix after the dollar sign names the kind of
# register that synthesis inferred, and that can change with the RTL.
proc register_base {name} {
  set name [string map {\\ {}} $name]
  return [lindex [split $name \$] 0]
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 1
  }
  return [$master isSequential]
}

# Read the changed registers
set registers {}
set register_file [open $::env(ECO_REGISTERS)]
foreach line [split [read $register_file] "\n"] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend registers $line
  }
}
close $register_file

# Index the sequential cells by register name
set by_base [dict create]
foreach inst [$block getInsts] {
  if {[is_boundary $inst]} {
    dict lappend by_base [register_base [$inst getName]] $inst
  }
}

# Follow a chain of buffers and inverters back to a register or a port
# Synthesis shares such chains among many loads, so the cone takes the register's own output, or one new
# inverter, in place of a copy of the chain. The result is the start net and the parity, or nothing.
proc repeater_chain {net} {
  set parity 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list $net $parity]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_boundary $inst]} {
      return [list $net $parity]
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB[0-9]|INV)} $master]} {
      return {}
    }
    if {[string match INV* $master]} {
      set parity [expr {1 - $parity}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc leaf_of {net} {
  if {[llength [$net getBTerms]]} {
    return [list port [[lindex [$net getBTerms] 0] getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list register [register_base [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
    }
  }
}

# Walk each cone back to registers, macros and ports
set cone_insts [dict create]
set leaves [dict create]
set aliases [dict create]
set inverter_cell INVx2_ASAP7_75t_R
set roots {}
foreach register $registers {
  if {![dict exists $by_base $register] || [llength [dict get $by_base $register]] != 1} {
    error "cone: register $register is not one flip-flop of the patched netlist"
  }
  set flop [dict get $by_base $register]
  set data [$flop findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    error "cone: register $register has no connected D pin"
  }
  lappend roots [list $register [[$data getNet] getName]]
  set pending [list [$data getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      dict set leaves [$net getName] [list port [[lindex [$net getBTerms] 0] getName]]
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "cone: net [$net getName] in the cone of $register has no driver"
    }
    set inst [$driver getInst]
    if {[is_boundary $inst]} {
      dict set leaves [$net getName] [leaf_of $net]
      continue
    }
    set chain [repeater_chain $net]
    if {[llength $chain]} {
      lassign $chain start parity
      dict set leaves [$start getName] [leaf_of $start]
      if {$parity == 0} {
        dict set aliases [$net getName] [$start getName]
      } else {
        dict set cone_insts inverter_[$start getName] \
          [list $::inverter_cell [list [list A [$start getName]] [list Y [$net getName]]]]
      }
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend pins [list [[$iterm getMTerm] getName] [$pin_net getName]]
      if {[$iterm isInputSignal]} {
        lappend pending $pin_net
      }
    }
    dict set cone_insts [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
}

# Take the start nets of even chains in place of their ends
proc unalias {net} {
  if {[dict exists $::aliases $net]} {
    return [dict get $::aliases $net]
  }
  return $net
}
set cells [dict create]
dict for {name cell} $cone_insts {
  set pins {}
  foreach pin [lindex $cell 1] {
    lappend pins [list [lindex $pin 0] [unalias [lindex $pin 1]]]
  }
  dict set cells $name [list [lindex $cell 0] $pins]
}
set cone_insts $cells
set mapped_roots {}
foreach root $roots {
  lappend mapped_roots [list [lindex $root 0] [unalias [lindex $root 1]]]
}
set roots $mapped_roots

# Write the cones for the patch stage
set out [open $::env(CONE_FILE) w]
puts $out "# Generated by flow/eco/cone.tcl from $::env(NETLIST); do not edit"
puts $out [list set cone_roots $roots]
puts $out [list set cone_leaves $leaves]
puts $out [list set cone_cells $cone_insts]
close $out
puts "cone: [llength $registers] registers, [dict size $cone_insts] cells, [dict size $leaves] leaf nets"
dict for {name cell} $cone_insts {
  puts "cone: cell $name [lindex $cell 0] [lindex $cell 1]"
}
dict for {net leaf} $leaves {
  puts "cone: leaf $net $leaf"
}
