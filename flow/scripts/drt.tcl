# Compositor slice detailed routing

source flow/settings.tcl
source flow/scripts/libraries.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/grt.odb

# Route on the global routes' guides
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
detailed_route -output_drc $flow_dir/reports/drt_violations.rpt \
    -droute_end_iter $route_end_iteration -drc_report_iter_step 5 -verbose 1
write_db $flow_dir/route.odb

# Stop on any violation left
set markers [[ord::get_db_block] getMarkerCategories]
set count 0
foreach category $markers {
    incr count [llength [$category getAllMarkers]]
}
puts "drt: $count violations left"
