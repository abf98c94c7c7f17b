# SRAM clock drivers on their own

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set driver_log $::env(DRIVER_LOG)
puts "SRAM clock drivers at $corner, loads from $driver_log"

# Read each partition bank's clock slew and wire from the flat session
if {![file readable $driver_log]} {
  puts "FAIL: missing input $driver_log"
  exit 1
}
set drivers [dict create]
set complete 0
set handle [open $driver_log]
while {[gets $handle line] >= 0} {
  if {[regexp {^(FAIL|Error)} $line]} {
    puts "FAIL: $driver_log reports: $line"
    exit 1
  }
  if {[regexp {^result driver } $line]} {
    if {![regexp {^result driver ([4-7]) \S+ BUFx4_ASAP7_75t_SL ([0-9.]+) ([0-9.eE+-]+)$} $line -> bank slew wire]} {
      puts "FAIL: cannot read '$line' in $driver_log"
      exit 1
    }
    dict set drivers $bank [list $slew $wire]
  }
  if {$line eq "result complete"} {
    set complete 1
  }
}
close $handle
if {!$complete || [lsort [dict keys $drivers]] ne {4 5 6 7}} {
  puts "FAIL: $driver_log holds no complete report of banks 4 to 7"
  exit 1
}

# Write the three ways of clocking each macro
# The free macro keeps the release's buffer, the place macro has a gate instead of it, and the behind macro has a
# gate after it.
set netlist $build_dir/sram_clock_drivers.v
set out [open $netlist w]
puts $out "// SRAM clock drivers of banks 4 to 7, written by sram_clock_cells.tcl"
puts $out "module sram_clock_drivers (se, clk4, clk5, clk6, clk7, en4, en5, en6, en7);"
puts $out "  input se, clk4, clk5, clk6, clk7, en4, en5, en6, en7;"
foreach bank {4 5 6 7} {
  puts $out "  wire free_clk$bank, place_clk$bank, behind_feed$bank, behind_clk$bank;"
  puts $out "  BUFx4_ASAP7_75t_SL free_buffer$bank (.A(clk$bank), .Y(free_clk$bank));"
  puts $out "  fakeram_256x128 free_sram$bank (.clk(free_clk$bank), .ce_in(en$bank));"
  puts $out "  ICGx4_ASAP7_75t_SL place_gate$bank (.CLK(clk$bank), .ENA(en$bank), .SE(se), .GCLK(place_clk$bank));"
  puts $out "  fakeram_256x128 place_sram$bank (.clk(place_clk$bank), .ce_in(en$bank));"
  puts $out "  BUFx4_ASAP7_75t_SL behind_buffer$bank (.A(clk$bank), .Y(behind_feed$bank));"
  puts $out "  ICGx4_ASAP7_75t_SL behind_gate$bank (.CLK(behind_feed$bank), .ENA(en$bank), .SE(se), .GCLK(behind_clk$bank));"
  puts $out "  fakeram_256x128 behind_sram$bank (.clk(behind_clk$bank), .ce_in(en$bank));"
}
puts $out "endmodule"
close $out

# Read libraries and link
foreach lib $corner_libs {
  read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_verilog $netlist
link_design sram_clock_drivers
set_cmd_units -time ps -capacitance fF

# Apply the layout's slew and wire to each bank
# The gate behind the buffer is taken to sit next to it, so that net has no wire.
set period 833.3
if {$corner eq "TT"} {
  set activity_file $::env(ACTIVITY_FILE)
  if {![file readable $activity_file]} {
    puts "FAIL: missing input $activity_file"
    exit 1
  }
  set handle [open $activity_file]
  set activity [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {^set "::so::activity\((clk|u_bank[4-7]\.u_sram\.u_macro\.ce_in)\)" \{(\S+) (\S+)\}$} $line -> pin rate duty]} {
      dict set activity $pin [list $rate $duty]
    }
  }
  close $handle
  if {[dict size $activity] != 5} {
    puts "FAIL: $activity_file lacks the clock or a ce_in of banks 4 to 7"
    exit 1
  }
  set clock_rate [lindex [dict get $activity clk] 0]
  set period [expr {2e12 / $clock_rate}]
}
create_clock -name clk -period $period [get_ports clk*]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports se]
foreach bank {4 5 6 7} {
  lassign [dict get $drivers $bank] slew wire
  set_input_transition $slew [get_ports clk$bank]
  foreach net [list free_clk$bank place_clk$bank behind_clk$bank] {
    set_load $wire [get_nets $net]
  }
}

# Report the clock arrival at each macro
# Report a check first, because this timer crashes on an arrival read before the first timing update.
report_checks -path_delay max -format end
foreach bank {4 5 6 7} {
  set arrivals {}
  foreach way {free place behind} {
    lappend arrivals [format %.2f [get_property [get_pins ${way}_sram$bank/clk] arrival_max_rise]]
  }
  lassign [dict get $drivers $bank] slew wire
  puts "result delay $bank $slew $wire [join $arrivals]"
}

# Report power per instance with the partition's sign-off activity
# A gated clock toggles in the enabled cycles only, twice per cycle.
if {$corner eq "TT"} {
  foreach bank {4 5 6 7} {
    lassign [dict get $activity u_bank$bank.u_sram.u_macro.ce_in] rate duty
    set_power_activity -input_ports en$bank -activity [expr {$rate * $period * 1e-12}] -duty $duty
    foreach way {place behind} {
      set_power_activity -pins [get_pins ${way}_gate$bank/GCLK] -activity [expr {2 * $duty}] -duty [expr {$duty / 2}]
    }
  }
  foreach instance [get_cells *] {
    set name [get_full_name $instance]
    regexp {^([a-z]+)_([a-z]+)([4-7])$} $name -> way role bank
    puts "result power $way $bank $role [get_property $instance ref_name] [sta::instance_power $instance [sta::cmd_scene]]"
  }
  report_power -digits 6
}

puts "result complete"
