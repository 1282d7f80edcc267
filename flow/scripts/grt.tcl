# Compositor slice global routing

source flow/settings.tcl
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports
read_db $flow_dir/postcts.odb
set ::clock_tree_built 1
read_constraints func
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Route signals up to M7, the clock from M4
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $signal_route_layers $routing_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/reports/grt_congestion.rpt -verbose

# Repair slew, capacitance and fanout on routed wires
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/grt_congestion_design.rpt

# Repair setup with the scan enable held as in mission mode
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Repair hold with the scan enable free
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/grt_congestion_timing.rpt

check_placement -verbose
global_connect
write_db $flow_dir/grt.odb

# Report timing at both corners with global-route parasitics
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
