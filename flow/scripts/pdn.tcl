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
# Vertical M7 straps join the horizontal M6 and M8 straps, so every pair of supply layers meets
# through vias between neighbouring layers, over the lanes and over the bank row alike.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.0
# Each M8 pair sits in the middle of its 21.6 um band of the core, so that no row is more than
# about 11 um of M7 away from the mesh, at the top edge too.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 9.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the upper layers pair by pair
# pdngen's V6 arrays stand 34 nm apart and the deck wants 45, and its V8 arrays break the
# stream-out without a pitch of their own, so each connection above M6 gets an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid
# M5 straps over each bank cross the bank's M4 supply pins and join the core M6 straps, which
# reach the mesh through the M7 straps over the row.
define_pdn_grid -name banks -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_256x32} -orient R0 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Check both supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/pdn.odb
