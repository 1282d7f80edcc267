# Compositor slice placement report

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/placed.odb
write_def $flow_dir/placed.def

# Report functional timing at SS with an ideal clock
read_constraints func
set_case_analysis 0 [get_ports scan_en]
source $platform/setRC.tcl
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
