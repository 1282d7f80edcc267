# Compositor slice timing repair after the clock tree

source flow/settings.tcl
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/cts.odb

# Read the constraints again with the tree built
# The port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints func
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup with the scan enable held as in mission mode
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Repair hold at SS and FF with the scan enable free, so that shift paths are repaired too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $flow_dir/postcts.odb

# Report timing at both corners with placement parasitics
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
