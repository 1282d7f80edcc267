# Compositor slice timing report after the clock tree

source flow/settings.tcl
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
read_db $::env(FLOW_DIR)/postcts.odb

# Report timing at both corners with placement parasitics
set ::clock_tree_built 1
read_constraints func
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
