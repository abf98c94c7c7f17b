# SRAM clocks and enables of the release

source [file join [file dirname [info script]] .. flat_design.tcl]
set_cmd_units -time ps -capacitance fF
puts "SRAM clocks and enables in $mode at $corner"

proc midpoint {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc worst_slack {delay pins} {
  set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
  if {[llength $paths] != 1} {
    puts "FAIL: no $delay path to [get_full_name [lindex $pins 0]]"
    exit 1
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Find the data SRAMs of both levels
set banks [dict create]
foreach macro [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  set name [get_full_name $macro]
  if {![regexp {u_bank([0-9]+)\.u_sram\.u_macro$} $name -> bank]} {
    puts "FAIL: cannot tell the bank of $name"
    exit 1
  }
  dict set banks $bank $name
}
if {[lsort [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  puts "FAIL: expected banks 0 to 7, found [lsort [dict keys $banks]]"
  exit 1
}

# Report each macro clock against its bank's registers
dict for {bank macro} $banks {
  set prefix [string range $macro 0 [expr {[string first u_sram $macro] - 1}]]
  set middles {}
  foreach pin [get_pins -quiet "${prefix}bank_*_q*/CLK"] {
    lappend middles [midpoint $pin]
  }
  if {[llength $middles] == 0} {
    puts "FAIL: no registers under $prefix"
    exit 1
  }
  set registers [expr {[tcl::mathop::+ {*}$middles] / double([llength $middles])}]
  set clock_pin [get_pins $macro/clk]
  puts [format "result lead %d %.2f %.2f %.2f %d" $bank [midpoint $clock_pin] $registers \
    [expr {$registers - [midpoint $clock_pin]}] [llength $middles]]
}

# Report the driver of each partition SRAM clock and its wire
dict for {bank macro} $banks {
  if {$bank < 4} {
    continue
  }
  set net [get_nets -of_objects [get_pins $macro/clk]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  sta::with_output_to_variable text [list report_net -digits 5 [get_full_name $net]]
  if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> wire]} {
    puts "FAIL: no wire capacitance on [get_full_name $net]"
    exit 1
  }
  puts [format "result driver %d %s %s %.2f %.5f" $bank [get_full_name $cell] [get_property $cell ref_name] \
    [get_property $input slew_max] $wire]
}

# Report the enables of the gated top banks and page tables
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  if {[regexp {^u_bank([0-3])\.u_sram\.} $name -> bank]} {
    report_checks -path_delay max -to [get_pins $name/ENA] -format full_clock_expanded -digits 2
    puts "result gate_enable bank$bank [worst_slack max [get_pins $name/ENA]]"
  } elseif {[regexp {^u_walk\.u_table_([ab])\.} $name -> table]} {
    puts "result gate_enable table_$table [worst_slack max [get_pins $name/ENA]]"
  }
}

# Report the partition macros' enables and input hold
dict for {bank macro} $banks {
  set inputs [get_pins [list $macro/addr_in* $macro/wd_in* $macro/we_in]]
  puts "result input_hold $bank [worst_slack min $inputs]"
  if {$bank >= 4} {
    report_checks -path_delay max -to [get_pins $macro/ce_in] -format full_clock_expanded -digits 2
    puts "result sram_enable $bank [worst_slack max [get_pins $macro/ce_in]] [worst_slack min [get_pins $macro/ce_in]]"
  }
}

puts "result complete"
