# Hierarchical netlist link

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set netlist $::env(NETLIST)
set partition $::env(PARTITION)
if {![file readable $netlist]} {
  puts "FAIL: missing input $netlist"
  exit 1
}

# Link the top with the partition's own module
foreach lib $corner_libs {
  read_liberty $lib
}
foreach macro $macro_names {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
puts "hierarchy: reading $netlist"
read_verilog $netlist
link_design $level

# Count the leaf cells of each level
# Fillers and tap cells have no timing view and stand as empty cells. Any other cell without one is a module
# that the file does not hold.
set instance [get_cells -quiet $partition]
if {$instance eq "" || ![get_property $instance is_hierarchical]} {
  puts "FAIL: $partition is not a module of the netlist"
  puts "hierarchy: FAIL"
  exit 1
}
set unresolved {}
set counts [dict create $level 0 $partition 0]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set owner [expr {[string match $partition/* [get_full_name $cell]] ? $partition : $level}]
  dict incr counts $owner
  if {[get_property $cell liberty_cell] eq "" && ![regexp {^(FILLER|TAPCELL)} [get_property $cell ref_name]]} {
    lappend unresolved [get_full_name $cell]
  }
}
dict for {name count} $counts {
  puts "hierarchy: $name holds $count leaf cells"
}
if {[llength $unresolved]} {
  puts "FAIL: [llength $unresolved] cells without a timing view, [lrange $unresolved 0 4]"
  puts "hierarchy: FAIL"
  exit 1
}
puts "hierarchy: PASS"
