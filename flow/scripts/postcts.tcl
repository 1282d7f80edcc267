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
# The cells are mirrored in a session of their own (flow/scripts/mirror.tcl).
detailed_placement
write_db $flow_dir/postcts_legal.odb
