include = ["signoff/vallenar_gse.limits.toml", "signoff/vallenar_gse.sources.toml"]
design = "designs/vallenar_gse.json"

[files]
synth = "build/vallenar_gse/synth/vallenar_gse.v"
def = "build/vallenar_gse/final/vallenar_gse.def"
gds = "build/vallenar_gse/final/vallenar_gse.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vallenar_gse/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vallenar_gse/shift.sdc"]

# MACROS
# The kit's own model ORs each write into the old word, so the banks use ours.
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "gse_tile"
lef = "build/gse_tile/views/gse_tile.lef"
gds = "build/gse_tile/final/gse_tile.gds"
lib = { SS = "build/gse_tile/views/gse_tile_SS.lib", TT = "build/gse_tile/views/gse_tile_TT.lib", FF = "build/gse_tile/views/gse_tile_FF.lib" }

# PORT BUDGETS
# The chains do not shift in functional mode, and their pins take the budgets of the stream pins on the
# same edge.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# CLOCK OFFSETS
# east_tready's budget leaves 370 ps of the cycle, and the row stall copies that it feeds stand
# in the row channels, about 360 um of wire from its pin. Their clocks follow the mean of the
# top's registers by 35 ps from the tree (STALL_CLOCK_LATE), and by up to two more buffers from
# the routed-top ECO where their inputs stay within its margin; the slack moves to their own paths
# into the tiles' stall pins, which flat timing reports.
[[timing.offset]]
name = ["u_stall_ctrl.stall_row*"]
reason = "the four row stall copies are clocked after the other port registers on purpose, to give east_tready's path across the die the time that its budget leaves; their paths to the tiles' stall pins take the difference and are timed flat"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["west_tdata[128]", "west_tdata[129]", "west_tdata[130]", "west_tdata[131]", "west_tdata[132]", "west_tdata[133]", "west_tdata[134]", "west_tdata[135]", "west_tdata[136]", "west_tdata[137]", "west_tdata[138]", "west_tdata[139]", "west_tdata[140]", "west_tdata[141]", "west_tdata[142]", "west_tdata[143]", "west_tdata[144]", "west_tdata[145]", "west_tdata[146]", "west_tdata[147]", "west_tdata[148]", "west_tdata[149]", "west_tdata[150]", "west_tdata[151]", "west_tdata[152]", "west_tdata[153]", "west_tdata[154]", "west_tdata[155]", "west_tdata[156]", "west_tdata[157]", "west_tdata[158]", "west_tdata[159]", "west_tdata[160]", "west_tdata[161]", "west_tdata[162]", "west_tdata[163]", "west_tdata[164]", "west_tdata[165]", "west_tdata[166]", "west_tdata[167]", "west_tdata[168]", "west_tdata[169]", "west_tdata[170]", "west_tdata[171]", "west_tdata[172]", "west_tdata[173]", "west_tdata[174]", "west_tdata[175]", "west_tdata[176]", "west_tdata[177]", "west_tdata[178]", "west_tdata[179]", "west_tdata[180]", "west_tdata[181]", "west_tdata[182]", "west_tdata[183]", "west_tdata[184]", "west_tdata[185]", "west_tdata[186]", "west_tdata[187]", "west_tdata[188]", "west_tdata[189]", "west_tdata[190]", "west_tdata[191]", "west_tdata[192]", "west_tdata[193]", "west_tdata[194]", "west_tdata[195]", "west_tdata[196]", "west_tdata[197]", "west_tdata[198]", "west_tdata[199]", "west_tdata[200]", "west_tdata[201]", "west_tdata[202]", "west_tdata[203]", "west_tdata[204]", "west_tdata[205]", "west_tdata[206]", "west_tdata[207]", "west_tdata[208]", "west_tdata[209]", "west_tdata[210]", "west_tdata[211]", "west_tdata[212]", "west_tdata[213]", "west_tdata[214]", "west_tdata[215]", "west_tdata[216]", "west_tdata[217]", "west_tdata[218]", "west_tdata[219]", "west_tdata[220]", "west_tdata[221]", "west_tdata[222]", "west_tdata[223]", "west_tdata[224]", "west_tdata[225]", "west_tdata[226]", "west_tdata[227]", "west_tdata[228]", "west_tdata[229]", "west_tdata[230]", "west_tdata[231]", "west_tdata[232]", "west_tdata[233]", "west_tdata[234]", "west_tdata[235]", "west_tdata[236]", "west_tdata[237]", "west_tdata[238]", "west_tdata[239]", "west_tdata[240]", "west_tdata[241]", "west_tdata[242]", "west_tdata[243]", "west_tdata[244]", "west_tdata[245]", "west_tdata[246]", "west_tdata[247]", "west_tdata[248]", "west_tdata[249]", "west_tdata[250]", "west_tdata[251]", "west_tdata[252]", "west_tdata[253]", "west_tdata[254]", "west_tdata[255]"]
reason = "no record layout places a field above bit 127 of either beat, so the upper half of the west stream is never read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and each reaches only the two-stage synchroniser of its own domain"

[[crossing]]
scheme = "other"
from = ["u_ring_head.commit_q"]
to = ["u_tile_*.ring_commit"]
reason = "each tile's ring_commit pin feeds only the tile's own two-stage commit synchroniser, which the tile's run checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.commit_q*"]
reason = "the registered ring_commit is a ring_clk level that only the two-stage commit synchronisers sample, here and in every tile"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.chain[*"]
reason = "the ring chain is still while a commit is allowed, and the core copies load it only on the rising edge of the synchronised commit"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every register for a scan flop after the floorplan and stitches the chains after global placement"

# AREA AND POWER
# The top's own cells (the tiles, taps and fill left out) and the block's power under the workload
# below, at most release 1.0's power and about 600 um2 under its cell area, once the hold buffers
# that the flow padded on estimated wires are taken back (runs/020 to 021).
[[goal]]
figure = "cell_area_um2"
max = 12700

[[goal]]
figure = "power_mw"
max = 807.1

# POWER
# The workload loads the ring fast, then runs ring_clk at 10 ns for the measured window. The feed
# points of the drop analysis are the node chip's bumps over the die, generated into
# vallenar_gse.sources.toml by make bump_sources.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
