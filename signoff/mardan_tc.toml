include = "signoff/mardan_tc.limits.toml"
design = "design.json"
patience = 4

# the layout is the flow's own (base) or the routed-level ECO's (closed)
[vars]
variant = "base"

[files]
synth = "build/flow/mardan_tc/results/asap7/mardan_tc/base/1_2_yosys.v"
odb = "build/flow/mardan_tc/results/asap7/mardan_tc/$variant/6_final.odb"
gds = "build/flow/mardan_tc/results/asap7/mardan_tc/$variant/6_final.gds"

# One SDC serves both modes: signoff sets SIGNOFF_MODE to the mode's name, and the SDC
# picks the periods and case analysis from it. With SIGNOFF_MODE unset (the flow) it writes the
# func clocks and leaves scan_en and test_mode free, so that shift paths get hold repair.
[[mode]]
name = "func"
sdc = ["constraints/mardan_tc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mardan_tc.sdc"]

# The flow swaps flops for scan flops and stitches the chains after synthesis; scan ports
# already stand in the RTL with outputs tied low. test_mode is held too, so that a mutant that
# shows only with the clock gates' test enable high is set aside, and so that equivalence is
# judged with the gates following their enables.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; functional mode holds scan_en and test_mode low"

# Raw resets: each goes only to the data input of its own two-flop synchroniser (tc_sync).
# The SDC bounds them with set_max_delay -ignore_clock_latency 909 ps and no hold check.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset from the chip, taken only by its two-flop synchroniser on core_clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "asynchronous AXI4-Lite reset from the chip, taken only by its two-flop synchroniser on axi_clk"

# In shift the synchroniser stages are scan flops that take their scan input (scan_en = 1),
# so the raw resets are not captured; the reset scheme would fail on the scan path.
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift the synchroniser flops shift scan data and do not capture the raw resets"

# clk_div_phase has no budget in the locked limits. 450 ps: launched by the clock controller
# from a core-clock register; it must reach the phase gate's enable before the gate's clock pin,
# which leads the registers' mean arrival by about 200 ps (909 - 27 - 200 - 80 - 62 = 540 ps at most).
[[timing.port]]
name = "clk_div_phase"
input_ns = [0.0, 0.45]

# Scan ports are timed in func too (the chains' last flops drive scan_out, and the scan inputs
# reach SI pins whose checks the timer keeps). The locked entry covers shift only (3 ns of 10 ns);
# func takes the same 30% share of the period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# In shift the functional ports stay timed (their D pins keep their checks); the locked entries
# cover func only, so shift repeats the same budgets in ns.
[[timing.port]]
name = "u*_req_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "u*_tex_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "tc_tag"
lef = "build/views/tc_tag/tc_tag.lef"
gds = "build/views/tc_tag/tc_tag.gds"
lib = { slow = "build/views/tc_tag/tc_tag_slow.lib", typical = "build/views/tc_tag/tc_tag_typical.lib", fast = "build/views/tc_tag/tc_tag_fast.lib" }

[[macro]]
name = "tc_bank"
lef = "build/views/tc_bank/tc_bank.lef"
gds = "build/views/tc_bank/tc_bank.gds"
lib = { slow = "build/views/tc_bank/tc_bank_slow.lib", typical = "build/views/tc_bank/tc_bank_typical.lib", fast = "build/views/tc_bank/tc_bank_fast.lib" }
