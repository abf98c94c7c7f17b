# Port timing of a timing abstract

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set lef_file $::env(LEF_FILE)
set liberty_file $::env(LIBERTY_FILE)
set sdc_file $::env(SDC_FILE)
puts "abstract: $liberty_file with $lef_file at $corner"

# Refuse to start without every input
foreach input [list $lef_file $liberty_file $sdc_file] {
  if {![file readable $input]} {
    puts "FAIL: missing input $input"
    exit 1
  }
}

# Read the block as integration does
read_lef $tech_lef
read_lef $lef_file
foreach lib $corner_libs {
  read_liberty $lib
}
read_liberty $liberty_file
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "FAIL: $lef_file has no macro $level"
  exit 1
}

# Compare the LEF pins with the abstract's
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set liberty_pins [lmap lib_pin [get_lib_pins -quiet $level/*\[*\]] {get_name $lib_pin}]
set buses [lsort -unique [lmap name $liberty_pins {regsub {\[[0-9]+\]$} $name {}}]]
foreach lib_pin [get_lib_pins -quiet $level/*] {
  set name [get_name $lib_pin]
  if {$name ni $buses && $name ni $liberty_pins} {
    lappend liberty_pins $name
  }
}
set missing_in_liberty {}
foreach name $lef_pins {
  if {$name ni $liberty_pins} {
    lappend missing_in_liberty $name
  }
}
set missing_in_lef {}
foreach name $liberty_pins {
  if {$name ni $lef_pins} {
    lappend missing_in_lef $name
  }
}
puts "abstract: [llength $lef_pins] signal pins in the LEF, [llength $liberty_pins] in the abstract"
if {[llength $missing_in_liberty] || [llength $missing_in_lef]} {
  puts "FAIL: pins differ, LEF only: [lrange $missing_in_liberty 0 4], abstract only: [lrange $missing_in_lef 0 4]"
  exit 1
}

# Write a top with one instance of the block
set buses [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set wrapper_file [file join $::env(WORK_DIR) [file rootname [file tail $liberty_file]]_top.v]
set stream [open $wrapper_file w]
puts $stream "module ${level}_top ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $stream "  [dict get $directions $base] $range$base;"
}
set connections [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}]
puts $stream "  $level u_block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper_file
link_design ${level}_top

# Keep the constraints that name only ports and clocks
# The abstract already holds the derates and the paths inside the block, so those lines are left out.
set stream [open $sdc_file]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept {}
foreach line [split $text \n] {
  if {[regexp {get_cells|get_pins|get_nets|^current_design} $line]} {
    continue
  }
  lappend kept $line
}
set port_sdc [file rootname $wrapper_file].sdc
set stream [open $port_sdc w]
puts $stream [join $kept \n]
close $stream
read_sdc $port_sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] port_slack.tcl]
