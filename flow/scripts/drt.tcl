# Compositor slice detailed routing

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/route_check.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/grt.odb

# Route on the global routes' guides
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
file delete $flow_dir/reports/drt_violations.rpt
detailed_route -output_drc $flow_dir/reports/drt_violations.rpt \
    -droute_end_iter $route_end_iteration -drc_report_iter_step 5 -verbose 1

# Stop on any violation left
write_clean_route drt $flow_dir/reports/drt_violations.rpt $flow_dir/route.odb
