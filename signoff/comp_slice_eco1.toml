include = "signoff/comp_slice.limits.toml"
design = "$eco/design.json"
patience = 4

# ECO 1 folder, made by make eco1-design, eco1-synth and eco1-gds
[vars]
eco = "build/eco1"
flow = "build/flow"

[files]
synth = "$eco/synth.v"
odb = "$eco/final/comp_slice.odb"
gds = "$eco/final/comp_slice.gds"

# Every stage's database as the release build made it, the release database of 1.0 first
# (flow/scripts/fingerprint.sh)
[[rebuilt]]
committed = "signoff/fingerprints/flow/*.txt"
built = "$flow/fingerprints/*.txt"

[[rebuilt]]
committed = "signoff/fingerprints/eco1/*.txt"
built = "$eco/fingerprints/*.txt"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/comp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/comp_slice_shift.sdc"]

# SRAMs, with models filled by address for the benches
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, taken through the two-flop synchronizer of comp_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "asynchronous reset pin, taken through the two-flop synchronizer of comp_reset_sync"

# Unused command bits
[[allow]]
what = "unread_input"
names = ["cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "no command field uses bits 36 to 59 of a command word, which the specification's command and configuration tables leave ignored"

# First command after TILE_START one edge later, no bubble after a one-cycle operation
[[goal]]
figure = "bench_tile_start_to_fill_edges"
max = 1

# Stream of one-fill full tiles at two lanes, 128 cycles a tile (specification, Short tiles)
[[goal]]
figure = "bench_short_tile_pixels_per_lane_cycle"
min = 1.0

# Release 1.0's routed database is the start
[frozen]
start = "$flow/final/comp_slice.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = [
    # registers whose next state the patch changes (eco/eco1/registers.txt), given new fan-in cones
    "u_bank_seq.act_*", "u_bank_seq.clear_*", "u_stack_ctrl.op_valid",
    # gates of the released cones that drive nothing once the new cones are in, swept by the ECO stage
    "_51228_", "_51229_", "_51422_", "_78091_", "_78092_", "_78093_", "_78094_", "_78097_",
    "_78098_", "_78099_", "_78100_", "_78101_", "_78102_", "_78103_", "_78105_", "_78106_",
    "_78107_", "_78108_", "_78109_", "_78110_", "_78112_", "_78114_", "_78115_", "_78116_",
    "_78117_", "_78118_", "_78120_", "_78121_", "_78122_", "_78124_", "_78125_", "_78126_",
    "_78128_", "_78129_", "_78131_", "_78133_", "_78134_", "_91319_", "_91320_", "_91321_",
    "_91322_", "_91323_", "_91324_", "_91325_", "_91326_", "_91327_", "_91328_", "_91330_",
    "_91331_", "_91332_", "_91333_", "_91334_", "_91335_", "_91336_", "_91337_", "_91338_",
    "_91339_", "_91341_", "_91342_", "_91343_", "_91344_", "_91345_", "_91346_", "_91347_",
    "_91348_", "_91349_", "_91350_", "_91351_", "_91352_", "_91353_", "_91354_", "_91355_",
    "_91357_", "_91358_", "_91359_", "_91360_", "_91361_", "_91362_", "_91363_", "_91364_",
    "_91365_", "_91366_", "_91367_", "_91368_", "_91369_", "_91370_", "_91371_", "_91372_",
    "_91373_", "_91374_", "_91375_", "_91376_", "_91377_", "_91378_", "_91379_", "_91380_",
    "_91381_", "_91382_", "_91383_", "_91384_", "_91385_", "_91386_", "_91387_", "_91388_",
    "_91389_", "_91390_", "_91391_", "_91392_", "_91393_", "_91394_", "_91395_", "_91396_",
    "_91397_", "_91398_", "_91399_", "_91400_", "_91401_", "_91402_", "_94413_", "_94414_",
    "_94497_", "_94498_", "_94499_", "_94500_", "_94501_", "_94502_", "_94503_", "_94504_",
    "_94505_", "_94506_", "_94507_", "_94508_", "_94509_", "_94510_", "_94511_", "_94512_",
    "_94513_", "_94514_", "_94515_", "_94516_", "_94517_", "_94518_", "_94519_", "_94520_",
    "_94541_", "_94542_", "_94543_", "_94544_", "_94545_", "_94546_", "_94547_", "_94548_",
    # repair buffers of those cones in the release database, whose fingerprints are in
    # signoff/fingerprints/flow; the ECO stage starts from no other database
    "hold9178", "place2597", "place2598", "rebuffer9014"
]
reason = "ECO 1 replaces the fan-in cones of the registers that its RTL patch changes and sweeps the released gates left driving nothing; no other cell may change"

# Bounds on the ECO, derived from the cone counts of the patch and of the released database
# Added: the cones' 1,057 cells, and at most one buffer or resized copy for every ten of them
# from the setup repair.
[[goal]]
figure = "cells_added"
max = 1163

# Removed: only cells of the released cones of the 54 changed registers can lose their loads,
# and 1.0's final database holds 599 of them (flow/scripts/eco_cone_count.tcl).
[[goal]]
figure = "cells_removed"
max = 599

# Moved: every released cell is locked while the new cells are placed.
[[goal]]
figure = "cells_moved"
max = 0

# Rerouted: the nets of the patch's cones with their leaves (1,910) and of the released cones (599).
[[goal]]
figure = "nets_rerouted"
max = 2509
