# Compositor slice, flow settings

# Floorplan
set core_utilization 0.54
set die_aspect 2.0
# The margin is a multiple of the row height and of the M4 pitch, so that a bank flush with
# the core's south edge has its pins on the M4 tracks.
set core_margin 2.16
set macro_channel 8.1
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
