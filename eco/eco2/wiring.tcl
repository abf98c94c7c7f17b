# HOLD bit of CTRL from spare cells

# Nets of the release that the new logic reads
# The CTRL fields' next-state gates hold the write enable of CTRL and the core reset in both polarities.
set ctrl_write [trace_net u_regs.power_q D {OA33 B1}]
set ctrl_write_n [trace_net u_regs.power_q D {OA33 A1}]
set core_reset [trace_net u_regs.power_q D {OA33 B2}]
set core_reset_n [trace_net u_regs.isolate_q D {AO32 A3}]
set ctrl_address_high [trace_net u_regs.power_q D {OA33 B1} {AND4 B}]
set ctrl_address_low [trace_net u_regs.power_q D {OA33 B1} {AND4 C}]
set wdata2_n [[[find_register u_apb.wdata_q\[2\]] findITerm QN] getNet]
set apb_write [inverted [[[find_register u_apb.write_q] findITerm QN] getNet]]
set ctrl_clock [[[find_register u_regs.power_q] findITerm CLK] getNet]

# Pins of the release that move
# Bit 2 of the read data takes the ID read term through an inverter into its AND tree. Each pulse register
# is loaded from a NOR of its event's inverse and the core reset.
set id_read_pin [trace_pin u_regs.rdata_q\[2\] D {OAI22 A2} {AND5 E}]
set id_read [trace_net u_regs.rdata_q\[2\] D {OAI22 A2} {AND5 E} {INV A}]
set pulse_pins {}
for {set i 0} {$i < 9} {incr i} {
  lappend pulse_pins [trace_pin u_regs.pulse_q\[$i\] D {NOR2 B}]
}
foreach pin $pulse_pins {
  if {[buffer_root [$pin getNet]] ne [buffer_root $core_reset]} {
    error "spares: [[$pin getInst] getName]/B is on [[$pin getNet] getName], outside the core reset's tree"
  }
}

# HOLD flip-flop
# The spare has no reset, so the core reset clears it through its data input. QN is HOLD inverted.
set hold_next [new_net hold_next]
set hold_n [new_net hold_n]
set anchors [list [find_register u_regs.power_q] [find_register u_regs.isolate_q]]
set hold [use_spare hold DFFHQNx1_ASAP7_75t_R $anchors CLK $ctrl_clock D $hold_next QN $hold_n]

# Next state: reset, load from pwdata[2] on a CTRL write, else keep
set keep [new_net hold_keep]
use_spare hold_keep AO22x1_ASAP7_75t_R [list $hold [[net_driver $ctrl_write_n] getInst]] \
  A1 $ctrl_write_n A2 $hold_n Y $keep
use_spare hold_next AOI211x1_ASAP7_75t_R [list $hold [[net_driver $ctrl_write] getInst] [[net_driver $wdata2_n] getInst]] \
  A1 $ctrl_write A2 $wdata2_n B $keep C $core_reset Y $hold_next

# Pulse registers stop sampling their events while HOLD is set
set pulse_clear [new_net pulse_clear]
use_spare pulse_clear NAND2x1_ASAP7_75t_R [lmap pin $pulse_pins {$pin getInst}] \
  A $core_reset_n B $hold_n Y $pulse_clear
foreach pin $pulse_pins {
  move_pin $pin $pulse_clear
}

# CTRL read returns HOLD at bit 2
set ctrl_address [new_net ctrl_address]
set hold_read [new_net hold_read]
set read_bit2 [new_net read_bit2]
set tree [$id_read_pin getInst]
use_spare ctrl_address AND2x2_ASAP7_75t_R [list $tree [[net_driver $ctrl_address_high] getInst] [[net_driver $ctrl_address_low] getInst]] \
  A $ctrl_address_high B $ctrl_address_low Y $ctrl_address
use_spare hold_read NOR2x1_ASAP7_75t_R [list $tree [[net_driver $apb_write] getInst]] \
  A $apb_write B $hold_n Y $hold_read
use_spare read_bit2 AOI21x1_ASAP7_75t_R [list $tree] \
  A1 $ctrl_address A2 $hold_read B $id_read Y $read_bit2
move_pin $id_read_pin $read_bit2
