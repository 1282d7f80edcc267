# Compositor slice, flow settings

# Floorplan
set core_utilization 0.54
set die_aspect 2.0
# The margin is a multiple of the row height and of the M4 pitch, so that a bank flush with
# the core's south edge has its pins on the M4 tracks.
set core_margin 2.16
# The outline was sized at release 1.0's synthesis and is frozen, because the top places the
# block by its outline and pins. A netlist of another size changes the starting utilization.
set frozen_core_rows 406
set macro_channel 8.1
# The two clip banks are stacked one row apart, because the upper bank's lowest pin would
# otherwise touch the lower bank's obstruction.
set clip_stack_gap 0.27
set drain_width 16.2
set row_halo 0.54
set pin_layer M4

# Slice regions
set top_rows 20
set slice_end_width 8.1

# Placement
set place_density 0.62

# Scan
set scan_chains 24
set scan_chain_limit 600

# Routing
set signal_layers {M1 M7}
set supply_layers {M8 M9}

# Cells barred from repair and the tree
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Clock tree
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_cluster_size 20
set clock_cluster_diameter 30

# Timing repair after the tree
set setup_margin 10
set hold_margin 12

# Global routing
set signal_route_layers M2-M7
set clock_route_layers M4-M7
set routing_adjustment 0.25

# Detailed routing
set route_end_iteration 64

# Timing ECO on the routed database
# Rounds of repair and extraction stop once the extracted slack meets the targets. Hold keeps
# 5 ps inside the block at both corners, because flat timing at the top reads it a few ps worse.
set eco_rounds 3
set eco_setup_margin 5
set eco_hold_margin 8
set eco_hold_target 5

# Fill
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
