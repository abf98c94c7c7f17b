# Paths through the spares that an ECO wired

source [file join [file dirname [info script]] .. .. checks flat_design.tcl]
set used_file $::env(USED_SPARES)
set clock_net $::env(CLOCK_NET)

# Read the used spares
# Without a list only the clock leaf is reported, as for the release that the ECO starts from.
set spares {}
if {$used_file ne ""} {
  set handle [open $used_file]
  foreach line [split [read $handle] "\n"] {
    if {$line ne "" && ![string match #* $line]} {
      lappend spares [lindex $line 0]
    }
  }
  close $handle
  puts "new paths: [llength $spares] used spares from $used_file"
  if {[llength $spares] == 0} {
    puts "FAIL: no used spare listed"
    exit 1
  }
}

# Report the worst setup and hold path through each spare's output
foreach spare $spares {
  set outputs [get_pins -quiet $spare/* -filter "direction == output"]
  if {[llength $outputs] != 1} {
    puts "FAIL: $spare has [llength $outputs] output pins in the netlist"
    exit 1
  }
  foreach {delay label} {max setup min hold} {
    set path [lindex [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1] 0]
    if {$path eq "" && $delay eq "max"} {
      puts "FAIL: no timed path through [get_full_name $outputs]"
      exit 1
    }
    if {$path eq ""} {
      puts "result $label $corner $spare none: every path through it is a crossing without a hold check"
      continue
    }
    puts [format "result %s %s %s %.1f ps from %s to %s" $label $corner $spare \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# Report the paths into the new flip-flop in full
foreach spare $spares {
  set data [get_pins -quiet $spare/D]
  if {$data ne ""} {
    report_checks -to $data -path_delay max -format full_clock_expanded -fields {slew cap fanout}
    report_checks -to $data -path_delay min -format full_clock_expanded -fields {slew cap fanout}
  }
}

# Report the clock arrival at every sink of the clock leaf that the new flip-flop joined
set sinks [get_pins -of_objects [get_nets $clock_net] -filter "direction == input"]
set late {}
foreach sink $sinks {
  set arrival [get_property $sink arrival_max_rise]
  puts [format "result clock_sink %s %s %.1f ps" $corner [get_full_name $sink] $arrival]
  lappend late $arrival
}
if {[llength $late] == 0} {
  puts "FAIL: no sink on $clock_net"
  exit 1
}
set late [lsort -real $late]
puts [format "result clock_leaf %s %s %d sinks, late arrival %.1f to %.1f ps" $corner $clock_net [llength $late] \
  [lindex $late 0] [lindex $late end]]
puts "new paths: done"
