# Functional patch of a routed database

source [file join [file dirname [info script]] .. load.tcl]
read_def $::env(START_DEF)
source $::flow_dir/$::level/supplies.tcl
hold_isolation_nets
source $::env(CONE_FILE)
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

proc register_base {name} {
  set name [string map {\\ {}} $name]
  return [lindex [split $name \$] 0]
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]}]
}

# Index the registers of the routed database by name
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict lappend registers [register_base [$inst getName]] $inst
  }
}

proc find_register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "patch: register $name is not one flip-flop of the routed database"
  }
  return [dict get $::registers $name]
}

# Take the fillers out, keeping their places
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "patch: [llength $fillers] fillers taken out"

# Map the cone's nets onto the database
# A leaf is a register's output or a port. Every other net of the cone is new.
set net_map [dict create]
set touched [dict create]
dict for {net leaf} $cone_leaves {
  if {[lindex $leaf 0] eq "port"} {
    set bterm [$block findBTerm [lindex $leaf 1]]
    if {$bterm eq "NULL"} {
      error "patch: port [lindex $leaf 1] is not in the routed database"
    }
    set db_net [$bterm getNet]
  } else {
    lassign $leaf kind register pin
    set iterm [[find_register $register] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "patch: register $register has no net on pin $pin"
    }
    set db_net [$iterm getNet]
  }
  dict set net_map $net $db_net
  dict set touched [$db_net getName] 1
}

proc map_net {net} {
  if {![dict exists $::net_map $net]} {
    set name "${::prefix}_net[dict size $::net_map]"
    dict set ::net_map $net [odb::dbNet_create $::block $name]
    dict set ::touched $name 1
  }
  return [dict get $::net_map $net]
}

# Build the new cone cells
set added {}
dict for {name cell} $cone_cells {
  lassign $cell master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no cell $master_name"
  }
  set inst_name "${prefix}_[string trim [string map {\\ {} . _ $ _} $name] _]"
  set inst [odb::dbInst_create $block $master $inst_name]
  foreach pin $pins {
    lassign $pin pin_name net
    [$inst findITerm $pin_name] connect [map_net $net]
  }
  lappend added $inst
}

# Move each register's data pin onto its new cone
set dropped {}
foreach root $cone_roots {
  lassign $root register net
  set data [[find_register $register] findITerm D]
  set old_net [$data getNet]
  $data disconnect
  $data connect [map_net $net]
  lappend dropped $old_net
  dict set touched [$old_net getName] 1
  puts "patch: $register D moved from [$old_net getName] to [[map_net $net] getName]"
}

# Sweep the gates that drive nothing any more
set removed {}
set pending $dropped
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq ""} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[is_sequential $inst] || [$inst isDoNotTouch]} {
    continue
  }
  set other_loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr other_loads [llength [[$iterm getNet] getITerms]]
    }
  }
  if {$other_loads > 0} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
      lappend inputs $input_net
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  foreach input_net $inputs {
    dict set touched [$input_net getName] 1
    lappend pending $input_net
  }
}

# Start each new cell beside the cells that it connects to
foreach inst $added {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "patch: new cell [$inst getName] connects to no placed cell"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

# Legalize only the new cells
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    set status [$inst getPlacementStatus]
    dict set statuses [$inst getName] $status
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Put back every filler that no new cell covers
proc overlaps {box other} {
  return [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
                [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
}
set restored 0
set displaced {}
foreach filler $fillers {
  lassign $filler name master_name location orient status
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  $inst setSourceType DIST
  set covered 0
  foreach new_inst $added {
    if {[overlaps [$inst getBBox] [$new_inst getBBox]]} {
      set covered 1
    }
  }
  if {$covered} {
    lappend displaced $name
    odb::dbInst_destroy $inst
  } else {
    incr restored
  }
}
puts "patch: $restored fillers put back, [llength $displaced] displaced by new cells: $displaced"

# Report the change
puts "patch: [llength $added] cells added, [llength $removed] cells removed, [dict size $touched] nets to route again"
foreach inst $added {
  puts "patch: added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
foreach cell $removed {
  puts "patch: removed [lindex $cell 0] [lindex $cell 1]"
}
set out [open $::build_dir/touched_nets.txt w]
puts $out "# Nets whose pins the patch changed, written by flow/eco/patch.tcl"
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out

save_stage patched
