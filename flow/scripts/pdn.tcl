# Compositor slice power grid

source flow/scripts/libraries.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps are the block's supply pins. M6 straps sit at twice the stock pitch, because
# M6 is the only horizontal signal layer over the bank row and its read buses need most of it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the mesh to the M5 straps
# M6 and M8 both run horizontally, so the mesh lands on M5 through stacked vias. The cut
# pitches keep pdngen's arrays within the V6 and V8 spacing rules of the DRC deck.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid
# M5 straps over each bank cross the bank's M4 supply pins and join the core M6 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_256x32} -orient R0 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# Check both supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/pdn.odb
