# Switched partition pin sides

# Group pins by port
# Ports 0 and 1 enter on the west edge and ports 2 and 3 on the north edge,
# each with its grant bits beside its data.
proc port_pins {port} {
  set names {}
  for {set bit 127} {$bit >= 0} {incr bit -1} {
    lappend names "p${port}_issue_wdata\[$bit\]"
  }
  for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend names "p${port}_issue_addr\[$bit\]"
  }
  lappend names p${port}_issue_write
  foreach bank {4 5 6 7} {
    lappend names "bank_grant_q\[[expr {4 * ($bank - 4) + $port}]\]"
  }
  for {set bit 127} {$bit >= 0} {incr bit -1} {
    lappend names "p${port}_return_data\[$bit\]"
  }
  return $names
}

# Collect the spans that supply straps reaching an edge take on a layer
# A pin keeps clear of the straps on its own layer, so that its wire can leave
# the edge on that layer.
proc strap_spans {layer vertical} {
  set die [[ord::get_db_block] getDieArea]
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {($vertical && [$box yMax] < [$die yMax] - 1000) || (!$vertical && [$box xMin] > 1000)} {
          continue
        }
        if {$vertical} {
          lappend spans [list [expr {[$box xMin] / 1000.0 - 0.1}] [expr {[$box xMax] / 1000.0 + 0.1}]]
        } else {
          lappend spans [list [expr {[$box yMin] / 1000.0 - 0.1}] [expr {[$box yMax] / 1000.0 + 0.1}]]
        }
      }
    }
  }
  return $spans
}

proc blocked {position spans} {
  foreach span $spans {
    if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Place a group of pins along an edge
# Pins go in list order from start, at least one step apart, alternating
# between the given layers, on each layer's tracks and clear of its straps.
proc place_group {names edge start step layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set vertical [expr {$edge eq "north"}]
  set along $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set origins [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set offset [expr {[lindex $origins 0] / 1000.0}]
    set pitch [expr {([lindex $origins 1] - [lindex $origins 0]) / 1000.0}]
    set width [expr {[[$tech findLayer $layer] getWidth] / 1000.0}]
    set spans [strap_spans $layer $vertical]
    set position [expr {$offset + ceil(($along - $offset) / $pitch - 1e-6) * $pitch}]
    while {[blocked $position $spans]} {
      set position [expr {$position + $pitch}]
    }
    set limit [expr {($vertical ? [$die xMax] : [$die yMax]) / 1000.0 - 0.5}]
    if {$position > $limit} {
      error "pin $name runs past the $edge edge at $position um"
    }
    if {$vertical} {
      place_pin -pin_name $name -layer $layer -placed_status -pin_size [list $width 0.2] \
        -location [list $position [expr {[$die yMax] / 1000.0 - 0.1}]]
    } else {
      place_pin -pin_name $name -layer $layer -placed_status -pin_size [list 0.2 $width] \
        -location [list 0.1 $position]
    }
    set along [expr {$position + $step}]
    incr index
  }
}

# Place the pins by group
# The clock and reset stand on the west edge between the groups of ports 0
# and 1, facing the top's clock pin, so that the domain clock takes the short
# way from it and the tree inside starts near the middle. West pins sit two M6
# tracks apart. North pins alternate between M5 and M7,
# so that neighbours on one layer stand five M5 tracks apart and the wires
# leaving them need no M4 jogs under the edge.
set test_pins {test_mode scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
place_group $test_pins west 1.0 0.256 M6
place_group [port_pins 0] west 5.0 0.128 M6
place_group {clk rst_n} west 44.0 0.256 M6
place_group [port_pins 1] west 50.0 0.128 M6
place_group [port_pins 2] north 4.0 0.12 {M5 M7}
place_group [port_pins 3] north 53.0 0.12 {M5 M7}
