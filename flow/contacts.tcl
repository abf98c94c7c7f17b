# Contact stage
# The router can land two vias 36 nm apart on one pin of a cell and fill the
# notch between their M1 with patches over the cell's contact. The M1 there is
# then wider than the contact on every side, which breaks the deck's contact
# rule (V0.M1.AUX.3), one that the router does not know: release 1.6's top had
# two such places (run record_1_6). This stage streams the spare stage's layout
# with the drawn cells, looks for those contacts over the whole die with the
# project's own check, and mirrors each cell that holds one in its row (the
# cells are symmetric about their vertical axis), so that its pins lie under
# other tracks, and routes its nets again. A cell found a second time moves
# to the nearest free sites of its row instead. No cell is added or resized.

source [file join [file dirname [info script]] load.tcl]
load_stage spares
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set units [$block getDefUnits]
set site_width [expr {round([[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth])}]

# Find the contacts with M1 on all four sides, over the whole die
proc find_contacts {round} {
  set def_file $::build_dir/contacts_$round.def
  set gds_file $::build_dir/contacts_$round.gds
  write_def $def_file
  exec env LEVEL=$::level DEF_FILE=$def_file GDS_FILE=$gds_file BLOCK_LEFS=$::env(BLOCK_LEFS) BLOCK_GDS= \
    klayout -zz -r $::flow_dir/gds.py >@ stdout 2>@ stderr
  set arguments {}
  foreach lef $::cell_lefs {
    lappend arguments --lef $lef
  }
  set python [expr {[info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne "" ? $::env(PYTHON_EXE) : "python3"}]
  # The check exits with 1 when it finds contacts; its last line gives the verdict
  catch {exec $python $::flow_dir/../checks/contact_width.py $gds_file --top $::level --def $def_file \
    {*}$arguments --report $::build_dir/contacts_$round.rpt} output
  file delete $def_file $gds_file
  puts $output
  # (a failing exit adds the shell's own line after it)
  if {![regexp -line {^contact_width: (PASS|FAIL)$} $output verdict]} {
    error "contacts: the contact check gave no verdict in round $round"
  }
  set names {}
  foreach {match name} [regexp -all -line -inline {^contact \([^)]*\) (\S+) \S+$} $output] {
    lappend names $name
  }
  if {$verdict eq "contact_width: FAIL" && [llength $names] == 0} {
    error "contacts: a contact in round $round lies under no placed cell"
  }
  return [lsort -unique $names]
}

# Nearest free place in the instance's own row, in whole sites
proc free_shift {inst} {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set taken {}
  foreach other [$::block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set row_box [$::block getCoreArea]
  for {set step 1} {$step <= 40} {incr step} {
    foreach sign {1 -1} {
      set x0 [expr {[$box xMin] + $sign * $step * $::site_width}]
      set x1 [expr {$x0 + $width}]
      if {$x0 < [$row_box xMin] || $x1 > [$row_box xMax]} {
        continue
      }
      set clear 1
      foreach span $taken {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [expr {$sign * $step * $::site_width}]
      }
    }
  }
  error "contacts: no free sites beside [$inst getName] in its row"
}

# Rebuild the guides, as the spare stage does, since a DEF keeps none
set_global_routing_layer_adjustment M1-M7 $route_adjustment
global_route -allow_congestion

set mirror {R0 MY MY R0 R180 MX MX R180}
set changed [dict create]
set clean 0
for {set round 1} {$round <= 4} {incr round} {
  set names [find_contacts $round]
  if {[llength $names] == 0} {
    puts "contacts: round $round, no contact with M1 on all four sides"
    set clean 1
    break
  }

  # Hold every routed net, as the spare stage does: the router otherwise
  # redraws small patches all over the die
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED"} {
      $net setWireType FIXED
      lappend held $net
    }
  }
  global_route -start_incremental
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {![dict exists $changed $name]} {
      $inst setOrient [dict get $mirror [$inst getOrient]]
      $inst setLocation $x $y
      puts "contacts: round $round mirrors $name ([[$inst getMaster] getName]) at\
        ([expr {$x / double($units)}], [expr {$y / double($units)}]) um to [$inst getOrient]"
    } else {
      set shift [free_shift $inst]
      $inst setLocation [expr {$x + $shift}] $y
      puts "contacts: round $round moves $name by [expr {$shift / double($units)}] um"
    }
    dict incr changed $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setWireType ROUTED
  }
  puts "contacts: round $round, [llength $names] cells changed, [llength [lsort -unique $nets]] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/contacts_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
    -droute_end_iter $route_iterations
  foreach net $held {
    $net setWireType ROUTED
  }
}
if {!$clean} {
  error "contacts: contacts with M1 on all four sides are left after 4 rounds"
}
check_placement -verbose

# Check the wiring with the router's own check
source $::env(LAYOUT_HOOKS)/route_check.tcl
set handle [open $build_dir/route_check.rpt]
set violations [regexp -all -line {^\s*bbox =} [read $handle]]
close $handle
if {$violations > 0} {
  error "contacts: $violations routing violations left, see $build_dir/route_check.rpt"
}
puts "contacts: [dict size $changed] cells mirrored or moved, route clean"

save_stage contacts
