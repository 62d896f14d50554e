include = "signoff/ite_slice.limits.toml"
design = "designs/ite_slice.json"

[files]
synth = "build/ite_slice/1_synth.v"
odb = "build/ite_slice/final.odb"
gds = "build/ite_slice/final.gds"

# POWER
# The slice names no sources. It is fed over its M6 supply pins, which the top's M7 straps reach.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ite_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ite_slice.sdc"]

# PORT BUDGETS
# The channel ports carry the top's 400 ps link budget plus about 100 ps for its port buffer and
# strip wire. The slice keeps the rest, because ch_rsp_ready steers its response register.
[[timing.port]]
name = ["ch_*"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every north input comes from a register in the top or another slice, so its earliest arrival
# bounds the minimum input delay: 30 ps on requests, queries and scan, 50 ps on responses, grants,
# pad and reset, 20 ps on configuration (record r36), a little over each share of the period.
[[timing.port]]
name = ["xi_req_*", "ord_query_*", "scan_in*"]
input_pct = [2.71, 80.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "xi_rsp_*", "ord_grant_*", "pad_req_credit", "pad_rsp_*"]
input_pct = [4.51, 80.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["slice_id*", "cfg_*"]
input_pct = [1.81, 80.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every north-edge port is registered inside the slice, and a slice-to-slice path through the top
# gets the middle 60% of the cycle.
[[timing.port]]
name = ["rst_n", "slice_id*", "scan_in*", "scan_out*", "xo_*", "xi_*", "ord_*", "pad_*", "cfg_*", "alarm_*", "ready_state"]
input_pct = [0.0, 80.0]
output_pct = [0.0, 80.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# The top's own memories, which the bench builds around the slice.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"
