export DESIGN_NAME = mardan_tc

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# the partitions' own sources stay out, since the top sees them as hardened blocks
SHARED_FILES := %/tc_pkg.sv %/tc_clock_gate.sv
PARTITION_FILES := $(filter-out $(SHARED_FILES),$(call design_files,designs/tc_bank.json) $(call design_files,designs/tc_tag.json))
export VERILOG_FILES = $(filter-out $(PARTITION_FILES),$(call design_files,design.json))

# partitions as hardened blocks, by the views of their own runs
VIEWS := $(PROJECT_ROOT)/build/views
export ADDITIONAL_LEFS = $(VIEWS)/tc_bank/tc_bank.lef $(VIEWS)/tc_tag/tc_tag.lef
export ADDITIONAL_LIBS = $(VIEWS)/tc_bank/tc_bank_slow.lib $(VIEWS)/tc_tag/tc_tag_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VIEWS)/tc_bank/tc_bank_slow.lib $(VIEWS)/tc_tag/tc_tag_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEWS)/tc_bank/tc_bank_fast.lib $(VIEWS)/tc_tag/tc_tag_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(VIEWS)/tc_bank/tc_bank_typical.lib $(VIEWS)/tc_tag/tc_tag_typical.lib
export ADDITIONAL_GDS = $(VIEWS)/tc_bank/tc_bank.gds $(VIEWS)/tc_tag/tc_tag.gds

# power grid and layers of the top
export PDN_TCL = $(PROJECT_FLOW)/pdn_top.tcl
export MAX_ROUTING_LAYER = M7

export PLACE_DENSITY = 0.45

# Repair strings wire buffers on the straight line between a net's pins, and a net from the
# south margin to the east strip gets some over bank 3, farther from a free site than the
# legalizer's default reach (500 sites, 100 rows); the reach is 1,000 um across and 200 um up or
# down (the legalizer reads the figures in um)
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}

# the scan chains, then buffer trees for the test controls, after global placement: left to
# repair_design, scan_en became a daisy chain of 47 buffers (2.68 ns) whose loads read
# -1,050.6 ps at the global route (run 028)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/mardan_tc/global_place_post.tcl
export CONTROL_TREE_NETS = scan_en

# fixed buffers at the corners of the crossing return bundles' routes, ahead of placement
export POST_PDN_TCL = $(PROJECT_FLOW)/mardan_tc/waypoints.tcl

# timing-driven placement stopped in its buffering of port nets (RSZ-2008, wire
# step options empty), so the top relies on the repair after placement
export GPL_TIMING_DRIVEN = 0

# clk_div_phase gates the clock ahead of the registers that the port budgets refer to, and the
# stock metrics report (report_checks from every input) did not end after the tree
export SKIP_REPORT_METRICS = 1

# The tree builder hangs the clock gates on the partitions' branch and balances the register
# branch to the partitions' inner flops; several gated branches came out 60 to 140 ps ahead
# (run 026), and clock_gate_balance.tcl delays each gate by whole buffers until its registers
# are less than one buffer's delay ahead of the ungated mean (at most 37 ps after the tree, run 027).
# The gates and partitions are balanced again on the global route's parasitics (global_route.tcl).
# Hold is not repaired after the tree: with both corners loaded, the flow reads axi_clk's latency
# with mixed corners (-349 ps between axi_clk and core_clk registers, where sign-off read +26 ps),
# and the arrivals still move at the global route. The hold stage gives the input ports delay
# chains (port_hold.tcl), and hold_route.tcl repairs the register paths without the AXI paths in
# a session of its own. On run 035's database that repair took the registers' hold at the global
# route from -98.1 ps (1,384 endpoints, TNS -27.4 ns) to -55.7 ps (TNS -4.5 ns), as the
# repair's own table reads them, with about 2,700 buffers in 75 minutes, and setup from
# -199.7 to -176.1 ps (TNS -23.6 to -46.4 ns) on the new route; run 035 was laid out without it.
export TOP_GRT_HOLD_REPAIR = 1
# Shift paths between flops on different leaf nets missed hold at the fast corner after the tree
# (about 1,640 of them in a trial on run 031's early views): the chains are ordered by leaf after the
# tree (scan_reorder.tcl)
export SCAN_REORDER = 1
export CTS_BALANCE_TCL = $(PROJECT_FLOW)/mardan_tc/clock_gate_balance.tcl
export CTS_REPAIR_HOLD = 0

# the waypoint buffers stay where waypoints.tcl puts them
export SKIP_BUFFER_REMOVAL = 1

# global routing sees M7 over the partitions only with M8 in its range (grt_pre.tcl)
# Congestion that is left after the global router's iterations goes to the detailed router, whose
# remaining violations are listed by sign-off. The flow's own repair at global route is left out,
# since its last incremental route refuses congestion; global_route.tcl repairs on the global
# route's parasitics and lets its incremental route end congested.
# Thirty iterations left 920 overflowed resources in 64 minutes and cost 750 ps of setup in
# detours against three iterations (9,276 left); ten are tried next (run 027).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
# The first pass of the detailed route takes about 17 minutes on eight threads (run 030). The
# route runs the flow's full 64 passes and ends early once it is clean, since every violation that
# it leaves is a fault in the GDS; it runs without antenna repair.
export DETAILED_ROUTE_END_ITERATION = 64
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# bars on M5 beside the partitions' east and west edges from the global route (grt_pre.tcl,
# edge_tracks.tcl) come off after the detailed route
export EDGE_BAR_LAYERS ?= M5
export POST_DETAIL_ROUTE_TCL = $(PROJECT_FLOW)/mardan_tc/drt_post.tcl

# The flow's own drop analysis stops on the M8 and M9 straps, which the platform gives no
# resistance (PSM-0021); the drop is measured by sign-off.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/mardan_tc/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/mardan_tc/grt_post.tcl

