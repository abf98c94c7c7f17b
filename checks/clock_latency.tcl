# Clock latency of one mode and corner

source [file join [file dirname [info script]] flat_design.tcl]
puts "clock latency in $mode at $corner"

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Report count, earliest, latest and mean midpoint, and the latest late arrival
proc report_group {clock_name group middles lates} {
  if {[llength $middles] == 0} {
    puts "result group $clock_name $group 0"
    return
  }
  set low [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set latest [tcl::mathfunc::max {*}$lates]
  puts [format "result group %s %s %d %.2f %.2f %.2f %.2f" $clock_name $group [llength $middles] \
    $low $high $mean $latest]
}

foreach clock_name {clk pclk} {
  if {[get_clocks -quiet $clock_name] eq ""} {
    puts "FAIL: no clock $clock_name in $sdc_file"
    exit 1
  }

  # Read the transition at the clock pin
  set port_pin [sta::get_port_pin [get_ports $clock_name]]
  puts [format "result pin %s %.2f %.2f" $clock_name [get_property $port_pin arrival_max_rise] \
    [get_property $port_pin slew_max]]

  # Sort the clock pins by level and kind
  # Each pin's latency is the midpoint of its early and late arrival, which sheds the 5% derates. The
  # late arrival is kept as well, since the insertion limit is held by it.
  set groups [dict create top {} partition {} macro {}]
  set lates [dict create top {} partition {} macro {}]
  set unclocked 0
  set stopped 0
  set stopped_outside 0
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[finite $early] && [finite $late]} {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} {
        set group macro
      } elseif {[string match u_sw/* $name]} {
        set group partition
      } else {
        set group top
      }
      dict lappend groups $group [expr {($early + $late) / 2}]
      dict lappend lates $group $late
      continue
    }

    # Tell a clock stopped by the mode from a lost rising edge
    if {![finite [get_property $pin arrival_max_fall]]} {
      incr stopped
      if {![string match u_sw/* $name]} {
        incr stopped_outside
      }
      continue
    }
    incr unclocked
    if {$unclocked <= 5} {
      puts "unclocked $name"
    }
  }
  puts "result unclocked $clock_name $unclocked"
  puts "result stopped $clock_name $stopped $stopped_outside"
  puts "result falling $clock_name [llength [all_registers -fall_clock $clock_name -edge_triggered -clock_pins]]"

  # Report the flip-flops of both levels together and apart, then the macros
  report_group $clock_name flops [concat [dict get $groups top] [dict get $groups partition]] \
    [concat [dict get $lates top] [dict get $lates partition]]
  foreach group {top partition macro} {
    report_group $clock_name $group [dict get $groups $group] [dict get $lates $group]
  }
}
puts "result complete"
