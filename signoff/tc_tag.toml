include = "signoff/tc_tag.limits.toml"
design = "designs/tc_tag.json"
patience = 2

# the layout is the flow's own (base) or the routed-level ECO's (closed)
[vars]
variant = "closed"

[files]
synth = "build/flow/tc_tag/results/asap7/tc_tag/base/1_2_yosys.v"
odb = "build/flow/tc_tag/results/asap7/tc_tag/$variant/6_final.odb"
gds = "build/flow/tc_tag/results/asap7/tc_tag/$variant/6_final.gds"

# The flow's deck, which the drc check runs, drops every M1.S.1 to M3.S.1 marker that touches an
# edge of 36 nm or less and every M1.S.2 to M3.S.2 marker that touches a longer one, so gaps at
# wire ends go unjudged; this deck holds every M1 to M3 gap to 18 nm over the whole die
[decks]
own = ["signoff/decks/metal_gaps.drc"]

[[mode]]
name = "func"
sdc = ["constraints/tc_tag.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tc_tag.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; functional mode holds scan_en and test_mode low"

# rst_n of a partition is the top's synchronised core reset, timed as a register input
# (input delay 632 ps), so no [[crossing]] entry is needed.

# Port budgets: the partition limits have none. Derivation in the plan document, section
# "Partition port budgets"; budget = 882 ps less the partition's own allocation, -min 0.
[[timing.port]]
name = ["rst_n", "req0_valid", "req0_line", "req0_sector_a", "req0_sector_b", "req0_select", "req1_valid", "req1_line", "req1_sector_a", "req1_sector_b", "req1_select"]
input_ns = [0.0, 0.632]

[[timing.port]]
name = ["disp0_credit", "disp1_credit", "miss_credit", "done_valid", "done_id", "event_pop0", "event_pop1"]
input_ns = [0.0, 0.582]

[[timing.port]]
name = ["ctl_invalidate"]
input_ns = [0.0, 0.482]

[[timing.port]]
name = ["req0_ready", "req1_ready", "disp0_valid", "disp0_row", "disp0_sector_a", "disp0_sector_b", "disp0_select", "disp1_valid", "disp1_row", "disp1_sector_a", "disp1_sector_b", "disp1_select", "miss_valid", "miss_line", "miss_id", "miss_way", "ctl_idle", "ctl_miss0", "ctl_miss1"]
output_ns = [0.0, 0.732]

# scan, scan enable and test mode: 60% of the period in every mode (6 ns in shift), so the top
# keeps 30% less the 40 ps flat reserve between its own scan ports (30%) and the partition pins
[[timing.port]]
name = ["scan_in", "scan_en", "test_mode", "scan_out"]
input_pct = [0, 60]
output_pct = [0, 60]

# drive and load as at the top's ports: BUFx2 into every input, 10 fF (about 60 um of top wire)
# on every output; the timing views are written with TIMING_VIEWS=1, without the driving cell
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# the bench runs the whole top, so the bank partition's memory needs its model here too
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
