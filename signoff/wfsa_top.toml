include = ["signoff/wfsa_top.limits.toml", "signoff/wfsa_top.sources.toml"]
design = "designs/wfsa_top_eco.json"

# The top holds about 68,000 cells of its own, eight tiles and 34 SRAMs.
patience = 3

# The tile is release 1.5's ECO tile, with its views and sign-off. A trial
# layout of the top can be judged with its own results folder.
[vars]
tile_views = "build/eco-tile/views"
top_results = "build/flow-top/orfs/results/asap7/wfsa_top/base"
tile_signoff = "build/eco-tile/signoff"

[files]
synth = "build/flow-top/synth/wfsa_top.v"
def = "$top_results/6_final.def"
gds = "$top_results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/wfsa_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wfsa_top_shift.sdc"]

# PORT REGISTER CLOCKS
# The registers that the span, fill, composition and pix_ready inputs reach
# are clocked ahead of the register mean, by about 30 ps at FF and at most
# 60 ps at SS (16 ps and 40 ps for pix_ready), so that their ports meet
# hold without buffers (implementation plan, section Port register clocks).
[[timing.offset]]
name = ["u_fill.in_data*", "u_fill.in_addr*", "u_fill.in_keep*", "u_fill.in_valid*"]
reason = "fill port registers, clocked ahead of the mean so that the fill inputs' zero minimum delay at the mean meets hold at FF"

[[timing.offset]]
name = ["u_comp.south_stage*"]
reason = "composition bus's first stage, clocked ahead of the mean so that comp_in's zero minimum delay at the mean meets hold at FF"

[[timing.offset]]
name = ["u_dispatch.queue*", "u_dispatch.span_ready*"]
reason = "span port registers, clocked ahead of the mean so that the span inputs' zero minimum delay at the mean meets hold at FF"

[[timing.offset]]
name = ["u_collect.read_ptr*", "u_collect.pix_valid*", "u_collect.pop_q*"]
reason = "registers that pix_ready reaches, clocked ahead of the mean so that its zero minimum delay at the mean meets hold at FF"

# MACROS
# The memories' Liberty views are run-time copies with their timing unchanged
# and every power group and the leakage removed, so that macro power is
# exactly the specification's estimate. The tile buffer's LEF is the copy
# that the layout is made with, M4 obstructed up to its pin edge (make
# macro-views).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/macro-views/fakeregfile_128x64.lef"
model = ["models/fakeregfile_128x64.sv"]
lib = { slow = "build/macro-views/fakeregfile_128x64.lib", typical = "build/macro-views/fakeregfile_128x64.lib", fast = "build/macro-views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
lib = { slow = "build/macro-views/fakeram7_128x64.lib", typical = "build/macro-views/fakeram7_128x64.lib", fast = "build/macro-views/fakeram7_128x64.lib" }

# The tile is hardened once and placed eight times, with one timing view a
# corner.
[[macro]]
name = "wfsa_tile"
report = "$tile_signoff/report.json"
lef = "$tile_views/wfsa_tile.lef"
gds = "build/eco-tile/orfs/results/asap7/wfsa_tile/base/6_final.gds"
lib = { slow = "$tile_views/wfsa_tile_slow.lib", typical = "$tile_views/wfsa_tile_typical.lib", fast = "$tile_views/wfsa_tile_fast.lib" }

# UNREAD INPUTS
# The span word's reserved field and the low bits of x0, which is a multiple
# of 8, are never read.
[[allow]]
what = "unread_input"
names = ["span_data[12]", "span_data[13]", "span_data[14]", "span_data[40]", "span_data[41]",
         "span_data[42]", "span_data[43]", "span_data[44]", "span_data[45]", "span_data[46]",
         "span_data[47]", "span_data[48]", "span_data[49]", "span_data[50]", "span_data[51]",
         "span_data[52]", "span_data[53]", "span_data[54]", "span_data[55]", "span_data[56]",
         "span_data[57]", "span_data[58]", "span_data[59]", "span_data[60]", "span_data[61]",
         "span_data[62]", "span_data[63]", "span_data[64]", "span_data[65]", "span_data[66]",
         "span_data[67]", "span_data[68]", "span_data[69]", "span_data[70]", "span_data[71]",
         "span_data[72]", "span_data[73]", "span_data[74]", "span_data[75]", "span_data[76]",
         "span_data[77]", "span_data[78]", "span_data[79]", "span_data[80]", "span_data[81]",
         "span_data[82]", "span_data[83]", "span_data[84]", "span_data[85]", "span_data[86]",
         "span_data[87]", "span_data[88]", "span_data[89]", "span_data[90]", "span_data[91]",
         "span_data[92]", "span_data[93]", "span_data[94]", "span_data[95]", "span_data[96]",
         "span_data[97]", "span_data[98]", "span_data[99]", "span_data[100]", "span_data[101]",
         "span_data[102]", "span_data[103]", "span_data[104]", "span_data[105]", "span_data[106]",
         "span_data[107]", "span_data[108]", "span_data[109]", "span_data[110]", "span_data[111]",
         "span_data[112]", "span_data[113]", "span_data[114]", "span_data[115]", "span_data[116]",
         "span_data[117]", "span_data[118]", "span_data[119]", "span_data[120]", "span_data[121]",
         "span_data[122]", "span_data[123]", "span_data[124]", "span_data[125]", "span_data[126]",
         "span_data[127]"]
reason = "span_data[127:40] is reserved for later formats and span_data[14:12] are the ignored low bits of x0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_level", "u_regport.ack_level"]
reason = "the register port's request and acknowledge levels cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regport.write_in", "u_regport.addr_in", "u_regport.wdata_in", "u_regport.core_rdata"]
reason = "held while the handshake stands and loaded only after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted at once and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset synchronizers are bypassed, so scan drives the resets from the ports"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held for the whole of a test and is 0 in functional operation"

# SCAN
[[inserted]]
hold = { scan_en = 0, "wfsa_tile/scan_in" = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out and every tile's scan_in low, and the stitcher drives each tile's scan_in from the chain, which the tile reads only with scan_en high"

# POWER WINDOW
# Power and IR drop are taken over the steady part of the virus traffic, from
# 200 cycles after it starts to its end, as the bench prints them. Over the
# whole run the set-up and drain phases would dilute the virus by about 45%.
[power]
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
