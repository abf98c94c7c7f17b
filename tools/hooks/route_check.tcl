# Routing check of laypnr

# Count the violations of the loaded wiring, routing nothing
detailed_route -check_only -output_drc $::build_dir/route_check.rpt -bottom_routing_layer M1 -top_routing_layer M7
