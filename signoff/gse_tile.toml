include = "signoff/gse_tile.limits.toml"
design = "designs/gse_tile.json"

[files]
synth = "build/gse_tile/synth/gse_tile.v"
def = "build/gse_tile/final/gse_tile.def"
gds = "build/gse_tile/final/gse_tile.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gse_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gse_tile/shift.sdc"]

# MACROS
# The kit's own model ORs each write into the old word, so the banks use ours.
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# PORT BUDGETS
[[timing.port]]
name = ["atom_in_*", "weight_in_*", "sum_in_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["atom_out_*", "weight_out_*", "sum_out_*"]
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["stall", "core_rst", "tile_x*", "tile_y*"]
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_rst", "ring_out"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ring_commit"]
reason = "ring_commit leaves a ring_clk register in the top and only the two-stage commit synchroniser samples it"

# The commit reaches the tile as a pin, which the crossing search takes as an asynchronous input
# of its own, so it cannot see the copy's clock gate as following from a ring_clk synchroniser.
[[crossing]]
scheme = "other"
from = ["u_ring_segment.chain[*"]
reason = "the chain is quiet while a commit is allowed, and the core copy's clock gate opens only on the rising edge of the two-stage synchronised ring_commit; the ring bench run checks a record at the eighth core edge after the commit"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every register for a scan flop after the floorplan and stitches the chains after global placement"

# POWER
# The workload loads the ring fast, then runs ring_clk at 10 ns for the measured window.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
