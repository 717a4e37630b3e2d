export DESIGN_NAME = tc_tag

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(call design_files,designs/tc_tag.json)

export ADDITIONAL_LEFS = $(ASAP7)/lef/fakeram7_64x256.lef \
                         $(ASAP7)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(ASAP7)/lib/NLDM/fakeram7_64x256.lib \
                         $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib


# power grid and layers of a partition
export PDN_TCL = $(PROJECT_FLOW)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

export PLACE_DENSITY = 0.60

# the routed-level ECO: wires of resized cells stay where the pins did not move, and hold is
# repaired to 3 ps, since at 10 ps the ECO added 268 hold buffers for 4 missing pins (run 027)
export ECO_PIN_GEOMETRY = 1
export ECO_HOLD_MARGIN = 3

# The routed-level ECO of run 028 rebuilds the power grid with denser M5 straps over the FIFO
# macros (fifo_grid.tcl), and keeps its changes few, since the tag's detailed router needed 58
# minutes for 322 changed nets and still left 1,976 violations (run 027): the clock tree, which
# sign-off passed, is left alone; only buffers on paths failing by 10 ps or more get a twin, which
# takes the one net over the slew limit at sign-off (63 loads of u_state/place7167, 384 ps); and
# repair_design, which answered no other miss of sign-off, is left out.
export ECO_PDN_TCL = $(PROJECT_FLOW)/tc_tag/fifo_grid.tcl
export ECO_PDN_LAYER = M5
export ECO_PDN_MACROS = fakeregfile_64x64
# A register clock pin over 75 ps of slew at the slow corner gets its leaf split or upsized:
# sign-off's limit is 60 ps at TT, and the pin that it failed after the ECO of run 036 read
# 84.8 ps at SS and 63.7 ps at TT (the ratio is about 1.33); at 100 ps the step left it alone.
export ECO_CLOCK_SLEW_PS = 75
# The ECO of run 028 left setup (-20.4 ps) and slew (334 ps) on the 28 loads of one buffer
# under a generate block (g_unit[0].u_lookup/place9304), which the twin step had never looked at
# (see eco.tcl). On the routed layout it reads -8.9 ps with 26 loads, so buffers of 24 loads
# or more on paths failing by 5 ps get a twin, by the slacks read before the first twin (17 on
# that layout; read as the step went, it took 11 and left place9304 out, run 029).
# Sign-off then read -26.2 ps through u_table/place8233 (36 loads), which the ECO's pre-route
# view had at -1.4 ps (run 029). With twins for every buffer of 24 loads or more within 5 ps of
# failing (40 twins), sign-off read -32.0 ps through u_table/place7381 (58 loads, 110.6 ps),
# which the step had not taken (run 030): the pre-route view reads 25 to 45 ps kinder than
# sign-off's extraction, so the step takes every such buffer within 30 ps of failing. The
# scan-enable buffer place10685 (80 loads) left 16 pins at up to 328.5 ps of slew (runs 029 and
# 030), and a buffer whose loads see over 260 ps gets a twin as well.
# Twins within 30 ps (120 twins, 2,148 nets routed again, three hours on eight threads) made
# it worse: sign-off read -45.1 ps at 102 endpoints and 9 pins at up to 343.8 ps of slew (run
# 032), on the same path through u_table's select buffers. More twins only moved the miss; the
# select is now one-hot in the RTL (tc_tag_table.sv), and the ECO is back to twins within 5 ps,
# the setting of run 029's -26.2 ps.
export ECO_CLONE_SLACK = 5
export ECO_CLONE_FANOUT = 24
export ECO_CLONE_SNAPSHOT = 1
export ECO_CLONE_SLEW_PS = 260
export ECO_REPAIR_DESIGN = 0
# The detailed route of run 035's ECO stopped in its third pass with DRT-1231 on the scan
# enable pin below, whose net the ECO had not touched: nets of cells within 0.2 um of a new or
# moved cell, and that pin's net, are routed again with the changed ones.
export ECO_NEIGHBOUR_GAP_UM = 0.2
export ECO_REROUTE_PINS = g_unit\[0\].u_queue/g_body\[35\].body_slot\[0\]$$_DFF_P_/SE
# With those, the route from the checkpoint stopped again in its third pass, on
# u_state/g_set[20].count_store[0]/D, so the tag is routed whole again after its repair.
export ECO_REROUTE_ALL = 1
