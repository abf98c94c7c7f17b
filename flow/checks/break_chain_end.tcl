# Chain end on a synchronizer

# Moves the first matching synchronizer stage to the end of its scan chain and writes the layout again, as a
# bad input on which the floorplan target check must fail.

source [file join [file dirname [info script]] .. settings.tcl]

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Find the stage in the stitch's chain list
set chains [dict create]
set target ""
set report [open $::env(CHAIN_FILE)]
while {[gets $report line] >= 0} {
  set fields [split $line " "]
  set chain [lindex $fields 0]
  set name [lindex $fields 2]
  dict lappend chains $chain $name
  if {$target eq "" && [string match $::env(SYNC_FLOP)* $name]} {
    set target $name
    set target_chain $chain
  }
}
close $report
if {$target eq ""} {
  error "no flop $::env(SYNC_FLOP) in $::env(CHAIN_FILE)"
}
if {![regexp $synchronizer_pattern $target]} {
  error "$target does not match the synchronizer pattern"
}
set members [dict get $chains $target_chain]
set members [concat [lsearch -all -inline -exact -not $members $target] [list $target]]
puts "moving $target to the end of chain $target_chain ([llength $members] flops)"

# Stitch the chain again in the new order
set net [[$block findBTerm "scan_in\[$target_chain\]"] getNet]
foreach name $members {
  set inst [$block findInst $name]
  set input [$inst findITerm SI]
  $input disconnect
  $input connect $net
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan_end"]
    $output connect $net
  }
}

# Hand the scan output buffer the new last flop
set port_net [[$block findBTerm "scan_out\[$target_chain\]"] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer_input [[$iterm getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
  }
}
write_def $::env(OUT_DEF)
puts "wrote $::env(OUT_DEF)"
