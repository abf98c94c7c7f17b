# Final stage

source [file join [file dirname [info script]] load.tcl]
load_stage contacts

# Fill the rows
# Decap cells are left out, because placed among routed wires they can break
# the spacing rules.
filler_placement $filler_cells
check_placement -verbose

# Extract the routed wires for hand-off
# The DEF is written first, since extraction drops the router's patches.
save_stage final
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
