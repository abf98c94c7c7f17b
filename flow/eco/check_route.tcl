# Routing check of a spliced database

source [file join [file dirname [info script]] .. load.tcl]
load_stage routed
set_routing_layers -signal $signal_layers -clock $clock_layers

# Count the violations with the router's own check
if {![info exists ::env(LAYOUT_HOOKS)] || ![file exists $::env(LAYOUT_HOOKS)/route_check.tcl]} {
  error "check: no routing check in the hook folder"
}
source $::env(LAYOUT_HOOKS)/route_check.tcl
set handle [open $build_dir/route_check.rpt]
set violations [regexp -all -line {^\s*bbox =} [read $handle]]
close $handle
puts "check: the spliced wiring has $violations routing violations"
