# Parasitics of one corner

source [file join [file dirname [info script]] .. load.tcl]
load_stage final

# Extract with the platform's rules
# The platform has one set of extraction rules, so every corner's file holds the same values. Each corner
# is still extracted in a session of its own and written under its own name.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
puts "spef: $level at $corner written to $::env(SPEF_FILE)"
