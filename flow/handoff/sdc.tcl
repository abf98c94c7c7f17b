# Stand-alone constraints of one mode and corner

source [file join [file dirname [info script]] .. settings.tcl]

# Read the final netlist as the integrator's timer does
# The mean clock arrival picks the reference register, and OpenROAD's timer picked another one than the
# stand-alone timer, 1 ps away, once most flip-flops sat behind clock gates.
foreach lib $corner_libs {
  read_liberty $lib
}
foreach macro $macro_names {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
foreach lib [split [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]] {
  read_liberty [string map [list _SS.lib _$corner.lib] $lib]
}
read_verilog $build_dir/final.v
link_design $level

set mode $::env(MODE)
set sdc_file $::env(SDC_FILE)
set spef_file $::env(SPEF_FILE)
set output_file $::env(OUTPUT_FILE)

# Read the mode's constraints on the built tree
# The wires are read first, because the constraints choose their reference registers as they are read.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
set written $output_file.written
write_sdc -digits 4 $written
set stream [open $written]
set lines [split [read $stream] \n]
close $stream
file delete $written

# Find the clock arrival at each reference pin
# A port budget with a reference pin counts from that register's clock arrival. The sign-off timer takes
# the late arrival for every -max delay and the early one for every -min delay, at inputs and outputs alike.
set arrivals [dict create]
foreach line $lines {
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock name]} {
    continue
  }
  if {[dict exists $arrivals $name]} {
    continue
  }
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late < $early} {
    error "no clock arrival at the reference pin $name"
  }
  dict set arrivals $name [dict create clock $clock early $early late $late]
  puts [format "sdc: %s arrives at %s %.1f ps early, %.1f ps late" $clock $name $early $late]
}

# Resolve the reference pins to fixed delays
set resolved {}
set count 0
foreach line $lines {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command delay middle name rest]} {
    lappend resolved $line
    continue
  }
  if {[string match *-clock_fall* $line]} {
    error "a budget from a falling clock edge is not resolved: $line"
  }
  if {[regexp { -max } " $middle "]} {
    set side max
  } elseif {[regexp { -min } " $middle "]} {
    set side min
  } else {
    error "a budget without -max or -min is not resolved: $line"
  }
  set latency [dict get $arrivals $name [expr {$side eq "max" ? "late" : "early"}]]
  if {$command eq "set_input_delay"} {
    set delay [expr {$delay + $latency}]
  } else {
    set delay [expr {$delay - $latency}]
  }
  lappend resolved [format "%s %.4f %s %s" $command $delay $middle $rest]
  incr count
}
if {[llength [lsearch -all -glob $resolved *-reference_pin*]] > 0} {
  error "a reference pin is left in the constraints"
}
puts "sdc: $count port budgets resolved"

# State the latency that the delays assume
set stream [open $output_file w]
puts $stream "# $level, mode $mode at the $corner corner, stand-alone"
puts $stream "#"
puts $stream "# Written from the final layout with its extracted wires at this corner. The port budgets count from the"
puts $stream "# clock arrival at one register near the mean arrival of its clock, resolved here to fixed delays from"
puts $stream "# the clock edge at the port. Every -max delay includes that register's late arrival and every -min delay"
puts $stream "# its early one. Clocks are propagated, so the block's own tree is timed as built."
puts $stream "#"
dict for {name arrival} $arrivals {
  set clock [dict get $arrival clock]
  puts $stream [format "# Clock latency assumed for %s: %.1f ps early, %.1f ps late (mean of its registers %.1f ps)," \
    $clock [dict get $arrival early] [dict get $arrival late] [mean_clock_arrival $clock]]
  puts $stream "#   taken at $name"
}
puts $stream "#"
puts $stream [join $resolved \n]
close $stream
puts "sdc: wrote $output_file"
