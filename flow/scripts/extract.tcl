# Compositor slice extraction for the ECO

source flow/settings.tcl
source flow/scripts/libraries.tcl
read_db $::env(ECO_INPUT)

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory, so the ECO reads the
# SPEF and never a database that was extracted.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
