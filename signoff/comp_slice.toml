include = "signoff/comp_slice.limits.toml"
design = "design.json"
patience = 4

# First command after TILE_START one edge later, no bubble after a one-cycle operation
[[goal]]
figure = "bench_tile_start_to_fill_edges"
max = 1

# Stream of one-fill full tiles at two lanes, 128 cycles a tile (specification, Short tiles)
[[goal]]
figure = "bench_short_tile_pixels_per_lane_cycle"
min = 1.0

# Flow folder, which a trial run can change with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final/comp_slice.odb"
gds = "$flow/final/comp_slice.gds"

# Every stage's database as the release build made it (flow/scripts/fingerprint.sh)
[[rebuilt]]
committed = "signoff/fingerprints/flow/*.txt"
built = "$flow/fingerprints/*.txt"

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
