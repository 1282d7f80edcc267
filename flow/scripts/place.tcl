# Compositor slice placement repair and legalization

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/gpl.odb
read_constraints func

# Free scan_en during repair
# Repair skips a net under case analysis, and the scan enable fans out to every flop.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Buffer the ports, then repair slew, capacitance, fanout and long wires
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# Repair setup with the scan enable held as in mission mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]

# Legalize around the fixed slice registers
# The cells are mirrored in a session of their own (flow/scripts/mirror.tcl).
detailed_placement
check_power_grid -net VDD
check_power_grid -net VSS
write_db $flow_dir/place_legal.odb
