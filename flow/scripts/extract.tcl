# Compositor slice extraction of the routed database

source flow/settings.tcl
source flow/scripts/libraries.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/route.odb

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory, so the ECO reads the
# SPEF and never a database that was extracted.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/route.spef
