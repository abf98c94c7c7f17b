# Clock path to the latest flip-flops

source [file join [file dirname [info script]] flat_design.tcl]

set clock_name $::env(CLOCK)
if {[get_clocks -quiet $clock_name] eq ""} {
  puts "FAIL: no clock $clock_name in $sdc_file"
  exit 1
}
puts "clock trace of $clock_name in $mode at $corner"

# Find the latest flip-flop of each level
set latest [dict create top {"" -1} partition {"" -1}]
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    continue
  }
  set level [expr {[string match u_sw/* [get_full_name $pin]] ? "partition" : "top"}]
  if {$late > [lindex [dict get $latest $level] 1]} {
    dict set latest $level [list $pin $late]
  }
}

# Print the arrival at each cell of a clock path
# The path is followed back from the clock pin through the driver of each net.
proc trace {pin} {
  set steps {}
  while {1} {
    lappend steps $pin
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      # Step out of the partition through its clock pin
      set boundary [get_pins -quiet [get_full_name $net]]
      if {$boundary eq "" || ![string match */* [get_full_name $net]]} {
        break
      }
      set outside ""
      foreach candidate [get_nets -quiet -of_objects $boundary] {
        if {[get_full_name $candidate] ne [get_full_name $net]} {
          set outside $candidate
        }
      }
      if {$outside eq ""} {
        break
      }
      lappend steps $boundary
      set driver [get_pins -quiet -of_objects $outside -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
    }
    set cell [get_cells -of_objects $driver]
    set input ""
    foreach name {A CLK} {
      set candidate [get_pins -quiet [get_full_name $cell]/$name]
      if {$candidate ne ""} {
        set input $candidate
        break
      }
    }
    lappend steps $driver
    if {$input eq ""} {
      break
    }
    set pin $input
  }
  foreach step [lreverse $steps] {
    set cell [get_cells -quiet -of_objects $step]
    set master [expr {$cell eq "" ? "port" : [get_property $cell ref_name]}]
    set arrival [get_property $step arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set arrival [format %.2f $arrival]
    } else {
      set arrival -
    }
    puts [format "step %-60s %-24s %8s" [get_full_name $step] $master $arrival]
  }
}

dict for {level entry} $latest {
  lassign $entry pin late
  if {$pin eq ""} {
    puts "FAIL: no clocked flip-flop found in the $level"
    exit 1
  }
  puts [format "latest %s %s %.2f" $level [get_full_name $pin] $late]
  trace $pin
}
puts "result complete"
