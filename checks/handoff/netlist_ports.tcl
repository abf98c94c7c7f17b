# Port timing of the full netlists

source [file join [file dirname [info script]] .. flat_design.tcl]
source [file join [file dirname [info script]] port_slack.tcl]
