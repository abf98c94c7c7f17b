# Final stage of a metal-only ECO

source [file join [file dirname [info script]] .. load.tcl]
load_stage routed

# Keep the release's fillers
# No cell moved or was added, so the rows are as full as the release left them.
check_placement -verbose

# Extract the routed wires for hand-off
save_stage final
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
