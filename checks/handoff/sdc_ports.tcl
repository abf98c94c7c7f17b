# Port timing of one level under one set of constraints

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set sdc_file $::env(SDC_FILE)
set netlist $::env(NETLIST)
set spef_file $::env(SPEF_FILE)
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
puts "constraints: $sdc_file at $corner"

# Refuse to start without every input
foreach input [list $sdc_file $netlist $spef_file {*}$block_libs] {
  if {![file readable $input]} {
    puts "FAIL: missing input $input"
    exit 1
  }
}

# Read the level with the views of its blocks, as its own layout saw them
foreach lib $corner_libs {
  read_liberty $lib
}
foreach macro $macro_names {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
foreach lib $block_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $level

# Read the wires before the constraints
# Constraints that count from the mean clock arrival choose their reference register as they are read.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] port_slack.tcl]
