# Compositor slice fill and final views

source flow/settings.tcl
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/eco.odb
file mkdir $flow_dir/final

# Fill the empty sites
# A row takes fill of its neighbours' threshold voltage, so each fill cell is offered in all three.
set fill_masters {}
foreach vt {L R SL} {
    foreach cell $fill_cells {
        lappend fill_masters [regsub {_L$} $cell _$vt]
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Write the database, DEF and netlist before extraction
write_db $flow_dir/final/comp_slice.odb
write_def $flow_dir/final/comp_slice.def
write_verilog $flow_dir/final/comp_slice.v

# Extract the routed wires
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final/comp_slice.spef

# Report the extracted timing at SS and FF
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final/comp_slice.spef
}
set ::clock_tree_built 1
read_constraints func
source flow/scripts/timing_report.tcl
