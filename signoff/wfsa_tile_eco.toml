include = ["signoff/wfsa_tile.limits.toml", "signoff/wfsa_tile.sources.toml"]
design = "designs/wfsa_tile_eco.json"

[files]
synth = "build/eco-tile/synth/wfsa_tile.v"
def = "build/eco-tile/orfs/results/asap7/wfsa_tile/base/6_final.def"
gds = "build/eco-tile/orfs/results/asap7/wfsa_tile/base/6_final.gds"

[frozen]
start = "build/flow-tile/orfs/results/asap7/wfsa_tile/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_27735_", "_27745_", "_27748_", "_27749_", "_27750_"]
reason = "release 1.5 changes only the band-4 weights in front of u_select.s1_weight, on release 1.4's routed tile; the five cells excepted are the old weight logic of s1_weight bits 0, 1, 3 and 4, which drives nothing once the new cone feeds those bits, and are swept"

# ECO TARGETS
# The patched synthesis gives the changed cone as 8 cells in front of four
# s1_weight bits, so the ECO may add at most 16.
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/wfsa_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wfsa_tile_shift.sdc"]

# PORT BUDGETS
# Read data come from a buffer's output pins, so they have 0.45 ns, and the
# buffer's access time keeps them at least 80 ps late in both modes. The other
# ports are registered at the top as well as in the tile.
[[timing.port]]
name = ["bank_rdata"]
modes = ["func"]
input_ns = [0.08, 0.45]

[[timing.port]]
name = ["bank_rdata"]
modes = ["shift"]
input_pct = [0.8, 40]

[[timing.port]]
name = ["tile_rst_n", "job_valid", "job_data", "job_credit", "rgn_valid", "rgn_addr", "rgn_data",
        "bank_ren", "bank_raddr", "pair_valid", "pair_data", "pair_pop",
        "bist_en", "bist_clear", "bist_rd", "bist_addr", "bist_expect", "bist_fail"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# STRUCTURE
# The top bounds both scales to 1.0 (0x400) before a table load, so the tile
# keeps 11 of their 12 bits.
[[allow]]
what = "unread_input"
names = ["rgn_data[51]", "rgn_data[63]"]
reason = "bit 11 of the scales su and sv, which are at most 0x400 once the top has bounded them"

# BENCH MACROS
# The tile is tested where it stands in the top, whose bench simulates the
# tile buffers and descriptor SRAMs by our own models.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# POWER WINDOW
# Power and IR drop are taken over the steady part of the virus traffic, from
# 200 cycles after it starts to its end, as the bench prints them. Over the
# whole run the set-up and drain phases would dilute the virus by about 45%.
[power]
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
