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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and each reaches only the two-stage synchroniser of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronisers take their chain input, so the reset pins reach no register"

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

# POWER
# The workload loads the ring fast, then runs ring_clk at 10 ns for the measured window. The feed
# points of the drop analysis are the node chip's bumps over the die, generated into
# vallenar_gse.sources.toml by make bump_sources.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
