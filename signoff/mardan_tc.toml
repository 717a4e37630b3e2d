# the supply feed points are generated from the routed database by flow/power_sources.tcl
include = ["signoff/mardan_tc.limits.toml", "signoff/mardan_tc.sources.toml"]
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
# The flow's deck, which the drc check runs, drops every M1.S.1 to M3.S.1 marker that touches an
# edge of 36 nm or less and every M1.S.2 to M3.S.2 marker that touches a longer one, so gaps at
# wire ends go unjudged; this deck holds every M1 to M3 gap to 18 nm over the whole die
[decks]
own = ["signoff/decks/metal_gaps.drc"]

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

# Shift is not searched for crossings (sign-off's note: the mode only shifts the chains), so the
# resets need no entry of their own there.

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

# Ports that the interface leaves without function (the interface document, sections
# "L2 miss request" and "AXI4-Lite registers").
[[allow]]
what = "constant_output"
names = ["l2_miss_data[38]", "l2_miss_data[39]", "l2_miss_data[40]", "l2_miss_data[41]", "l2_miss_data[42]", "l2_miss_data[43]", "l2_miss_data[44]", "l2_miss_data[45]", "l2_miss_data[46]", "l2_miss_data[47]", "l2_miss_data[48]", "l2_miss_data[49]", "l2_miss_data[50]", "l2_miss_data[51]", "l2_miss_data[52]", "l2_miss_data[53]", "l2_miss_data[54]", "l2_miss_data[55]", "l2_miss_data[56]", "l2_miss_data[57]", "l2_miss_data[58]", "l2_miss_data[59]", "l2_miss_data[60]", "l2_miss_data[61]", "l2_miss_data[62]", "l2_miss_data[63]"]
reason = "bits 63:38 of the L2 miss request are zero by the interface's format; only line, fill id and way are sent"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset of an AXI4-Lite address is not decoded"

[[allow]]
what = "unread_input"
names = ["axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the only writable register, CTRL, holds bits 0 (invalidate) and 1 (clear counters) in its low byte; other write data bits and byte strobes are ignored as the register map states"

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
