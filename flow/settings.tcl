# Layout settings

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

# Libraries
# Every stage works at the slow corner. Only the partition's views are written
# at the other two, each in a session of its own.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc corner_libraries {corner} {
  set libs {}
  foreach vt {R L SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
    }
    lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}
set corner_libs [corner_libraries $corner]
set macro_names {fakeram_256x128 fakeram7_256x32}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDFL* ICGx*DC*}

# Floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 1.0

# Routing layers
set signal_layers M1-M7
set clock_layers M4-M7
set pin_layers_horizontal M6
set pin_layers_vertical M5

# Scan
set scan_chains [dict create \
  jessamine_pbuf {clk {0 1 2 3 4 5 6 7 8} pclk {9}} \
  pbuf_sw {clk {0 1}}]
set scan_excluded_pattern {^u_(core|apb)_reset\.}
set synchronizer_pattern {u_[a-z_]+_sync\.stage0_q}
set scan_stripe_height 10.0

# Placement
set place_density 0.62
set place_pad 1

# The T stage's load enable of each port fans out to over 150 registers from one cell at the top. Split
# at placement, its trees stay short when global routing detours them.
set place_max_fanout [dict get {jessamine_pbuf 64 pbuf_sw {}} $level]

# Slew is repaired at placement with a margin in percent, because routed
# trees come out slower than the estimate. Without it, the scan enable's
# tree to the banks' clock gates reached 0.343 ns at SS against 0.32 in
# sign-off (release 1.5's second layout).
set place_slew_margin 20

# Spare cells
# Each group holds the gates and flip-flops that the design review fixes and
# ECO 1 called for, in the base flavor. ASAP7's only rising-edge flip-flop
# with a Q output is DFFHQx4, which the cell choice bars, so the spare
# flip-flop is DFFHQNx1 like the design's own.
set spare_prefix spare
set spare_group {
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 1
  NOR2x1_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  AOI211x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  DFFHQNx1_ASAP7_75t_R 2
  ICGx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch [dict get {jessamine_pbuf 25 pbuf_sw 30} $level]

# The tie's Liberty gives its output no fanout or capacitance limit and the
# constraints set none, so a tie drives at most this many spare inputs. A fold
# of a group has 13 at most, about 11 fF of pins at the slow corner.
set spare_tie_fanout 16

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 40
set sram_clock_buffer BUFx4_ASAP7_75t_SL

# A root buffer keeps two M5 strap pitches from the end of its row
set root_row_inset 5.4


# The SRAM clocks are taken this many levels above the leaf buffers, about
# 50 ps ahead of the registers at the top. The partition's tree has only three
# levels, so its SRAMs take the net of its clock port (level 0), ahead of the
# root buffer. Hung on the root buffer's net, their long wires made that buffer
# the partition's worst point of supply drop.
set sram_clock_levels [dict get {jessamine_pbuf 3 pbuf_sw 0} $level]

# A gated SRAM clock is taken at the same place through its clock gate, sized
# up from the RTL's smallest. The smallest took 200 ps at the slow corner.
set sram_clock_gate ICGx4_ASAP7_75t_SL
set hold_margin 10

# Port hold
# The fast corner's hold at an input is met once behind its port buffer, in
# buffers of about 15 ps there, while setup through the port keeps 60 ps. The
# target is the final view's floor of 5 ps, 2 ps for sign-off's extraction
# against the flow's, and 12 ps for the placement estimate, which read up to
# 11.6 ps more than the final view at inputs estimated under 25 ps (run1 of
# release 1.5, both levels).
set port_hold_buffer BUFx2_ASAP7_75t_R
set port_hold_target 20
set port_hold_buffer_delay 15
set port_hold_setup_reserve 60

# Routing
set route_adjustment 0.25
set route_iterations 64

# Timing ECO
# Hold repair pads the partition's input paths up to the setup margin, and
# sign-off read those paths 3 ps above the flow: at 25 ps the partition ended
# at +28.2 ps, under the release's +30 ps, and at 30 ps at +39.7 ps. Hold at
# the SRAM clock pins is repaired against the constraints' 10 ps of
# uncertainty and 5 ps more.
set eco_setup_margin 30

# Power recovery in the timing ECO gives back the setup slack above this, at
# the top only. The top's sign-off read its setup 20 ps or more above the
# ECO's view in every run of release 1.6. In the partition a recovery to the
# repair's own margin resized 268 cells and took its sign-off setup from
# +39.7 to +24.0 ps, because sign-off reads its input paths only 3 ps above.
set recover_power_margin [dict get {jessamine_pbuf 20 pbuf_sw {}} $level]
set sram_hold_uncertainty 15

# Final
# The fast corner's view of the final layout, timed alone as sign-off times
# it, must keep the hold slack that the release aims at, or the flow stops.
set hold_floor 5

# The filler placer fills beside each cell with fillers of that cell's implant,
# so every threshold flavor needs its own.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Power grid
set rail_width 0.018
set via_cut_pitch_m6_m7 0.078
set via_cut_pitch_m8_m9 0.114
