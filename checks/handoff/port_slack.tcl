# Port slack report

# Tell whether any timing arc leaves a port
proc port_has_fanout {port} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set edges [$vertex out_edge_iterator]
  set found [$edges has_next]
  $edges finish
  return $found
}

# Report each port's worst setup and hold slack
# The slack of a port is the worst of the paths that start or end there. A port held constant, an input
# that no arc leaves and a port that no constrained path reaches report INF. Clock sources are left out,
# since they start the clock paths rather than data paths.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set reported 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  if {$name in $clock_sources} {
    continue
  }
  set direction [get_property $port direction]
  set slacks {}
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      set slack INF
    } elseif {$direction eq "input" && ![port_has_fanout $port]} {
      set slack INF
    } elseif {![string is double -strict $slack] || [string match -nocase *inf* $slack] || abs($slack) > 1e20} {
      set slack INF
    } else {
      set slack [format %.3f $slack]
    }
    lappend slacks $slack
  }
  puts "port $name $direction [join $slacks]"
  incr reported
}
puts "port slack: $reported ports reported"
puts "result complete"
