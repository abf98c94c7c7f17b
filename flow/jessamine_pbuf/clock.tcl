# Top clock structure

# Place the domain clock gate at the clock pin of u_sw
# Left to the placer, it sits with its enable logic in the west and the gated
# clock crosses the die unbuffered. It takes the free sites nearest the pin in
# the row beside u_sw's west edge that holds the pin, two sites clear of its
# neighbours, which the placement padding asks for.
set partition_clock [$partition findITerm clk]
set clock_gate ""
foreach iterm [[$partition_clock getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set clock_gate [$iterm getInst]
  }
}
if {$clock_gate eq ""} {
  error "no clock gate drives the clock of u_sw"
}

# Size the gate for the partition's clock pin
# The RTL names the smallest gate. Its slow edge into u_sw's tree made u_sw
# the latest branch of the clock, which the whole tree is balanced to.
$clock_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

lassign [$partition_clock getAvgXY] found pin_x pin_y
set partition_box [$partition getBBox]
set gate_width [[$clock_gate getMaster] getWidth]
set gate_row ""
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] <= $pin_y && [$row_box yMax] > $pin_y && [$row_box xMax] <= [$partition_box xMin]} {
    set gate_row $row
  }
}
if {$gate_row eq ""} {
  error "no row beside u_sw holds its clock pin"
}
set row_box [$gate_row getBBox]
set gate_x [expr {[$row_box xMin] + int(([$row_box xMax] - $gate_width - [$row_box xMin]) / 54) * 54}]
set taken 1
while {$taken} {
  set taken 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || $inst eq $clock_gate} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] &&
        [$box xMin] < $gate_x + $gate_width + 108 && [$box xMax] > $gate_x - 108} {
      set gate_x [expr {$gate_x - 54}]
      set taken 1
      break
    }
  }
}
$clock_gate setOrient [$gate_row getOrient]
$clock_gate setLocation $gate_x [$row_box yMin]
$clock_gate setPlacementStatus FIRM
puts "clock gate [$clock_gate getName] placed at [expr {$gate_x / 1000.0}] [expr {[$row_box yMin] / 1000.0}]"
