include = "signoff/ite_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ite_top/1_synth.v"
odb = "build/ite_top/final.odb"
gds = "build/ite_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ite_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ite_top.sdc"]

# PORT BUDGETS
# The tester gets half of each chain's cycle at either end.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The monitor outputs leave on the north edge beside the pad link and take its budget.
[[timing.port]]
name = ["pmu_ord_*"]
output_ns = [0.0, 0.55]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ch0_rsp_op[2]", "ch1_rsp_op[2]", "ch2_rsp_op[2]", "ch3_rsp_op[2]", "ch0_rsp_status[2]", "ch1_rsp_status[2]", "ch2_rsp_status[2]", "ch3_rsp_status[2]"]
reason = "reserved operation and status codes; the slices produce codes 0 to 2 only"

# MACROS
[[macro]]
name = "ite_slice"
lef = "build/ite_slice/views_final/ite_slice.lef"
gds = "build/ite_slice/final.gds"
lib = { slow = "build/ite_slice/views_final/ite_slice_SS.lib", typical = "build/ite_slice/views_final/ite_slice_TT.lib", fast = "build/ite_slice/views_final/ite_slice_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"

# RESET SYNCHRONIZERS
# Shift only moves the chains, each within one clock, and the crossing check does not search it. An
# entry for shift alone would match nothing and fail, so the synchronizers are listed for func.
[[crossing]]
scheme = "reset"
from = ["rst_n", "mesh_rst_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer on its own clock"
