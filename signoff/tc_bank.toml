include = "signoff/tc_bank.limits.toml"
design = "designs/tc_bank.json"
patience = 2

# the layout is the flow's own (base) or the routed-level ECO's (closed)
[vars]
variant = "closed"

[files]
synth = "build/flow/tc_bank/results/asap7/tc_bank/base/1_2_yosys.v"
odb = "build/flow/tc_bank/results/asap7/tc_bank/$variant/6_final.odb"
gds = "build/flow/tc_bank/results/asap7/tc_bank/$variant/6_final.gds"

# The flow's deck, which the drc check runs, drops every M1.S.1 to M3.S.1 marker that touches an
# edge of 36 nm or less and every M1.S.2 to M3.S.2 marker that touches a longer one, so gaps at
# wire ends go unjudged; this deck holds every M1 to M3 gap to 18 nm over the whole die
[decks]
own = ["signoff/decks/metal_gaps.drc"]

[[mode]]
name = "func"
sdc = ["constraints/tc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tc_bank.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; functional mode holds scan_en and test_mode low"

# budgets as derived in the plan, with the bank's side raised where its clock tree costs a port path
# about 55 ps and the top's need leaves room
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.632]

[[timing.port]]
name = ["rd0_valid", "rd0_row", "rd1_valid", "rd1_row"]
input_ns = [0.0, 0.562]

[[timing.port]]
name = ["fill_valid", "fill_row", "fill_id", "fill_data"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["rq0_pop", "rq1_pop"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["rd0_credit", "rd1_credit", "fill_done", "fill_done_id"]
output_ns = [0.0, 0.732]

[[timing.port]]
name = ["rq0_data", "rq1_data"]
output_ns = [0.0, 0.682]

# the queue head flags are read by an assertion only
[[timing.port]]
name = ["rq0_valid", "rq1_valid"]
output_ns = [0.0, 0.712]

[[timing.port]]
name = ["scan_in", "scan_en", "test_mode", "scan_out"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# the bench runs the whole top, so the tag partition's memories need their models here too
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# the bank's registers are enabled by data muxes and it holds no clock gate, so test_mode, which
# only opens clock gates, has nothing to drive; the port stays so that every partition has the same
# test interface
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank holds no clock gate, and test_mode only opens clock gates"
