# The top's global route, in place of the flow's stage. The flow's stage ends with an incremental
# route for power recovery that refuses congestion (GRT-0116) even when the main route is allowed
# to end congested, and it stopped there after 42 minutes with 822 overflowed resources left
# (run 026). This stage keeps the flow's order without that step: the route, then a repair of
# slew, capacitance and setup on the global route's parasitics, whose incremental route may
# end congested; the detailed router takes the congestion that is left. Run 026 went to the
# detailed route unrepaired and its sign-off run read 2,370 pins over the slew limit and setup
# missed by 998 ps on long nets.
source $::env(SCRIPTS_DIR)/load.tcl
# the tree's database, or the clock rebalance stage's (rebalance_stage.tcl)
if {![info exists ::env(TOP_CLOCK_REBALANCE)] || $::env(TOP_CLOCK_REBALANCE)} {
  load_design 4_2_rebalance.odb 4_2_rebalance.sdc
} else {
  load_design 4_cts.odb 4_cts.sdc
}
source $::env(PRE_GLOBAL_ROUTE_TCL)

# an input port that meets logic directly gets a buffer of its own beside the port: scan_in[0]
# reached a scan flop's SI pin with none (sign-off, run 026)
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer "grt_port_buffer_$name"]
  set inner [odb::dbNet_create $block "grt_port_net_$name"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "global_route: buffer for input port [$bterm getName]"
}
detailed_placement

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "global_route: before repair"
report_tns
report_wns
report_worst_slack -min
puts "global_route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb

# Each repair runs outside an incremental route and is followed by one, as in the flow's own
# stage: inside one, every repeater rerouted its nets through the congested search, and
# repair_design had passed 1,000 of 45,439 nets after 14 minutes (run 027).
if {![info exists ::env(TOP_GRT_REPAIR)] || $::env(TOP_GRT_REPAIR)} {
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }

  # keep below the limits by a margin, since sign-off's extraction reads the long nets slower: at
  # 10% the routed top still had 476 pins over the slew limit at the slow corner, most of them on
  # the unit 1 crossbar's inputs at up to 459 ps (run 032)
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

  # with both corners loaded the flow mixes them in axi_clk's latency, and a trial's hold repair
  # spent its buffers on AXI paths at -331 ps (run 027); hold is repaired below without them
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -verbose
  global_route -start_incremental
  # the repairs' buffers beside the tag, and their nets across it, get the treatment that
  # grt_pre.tcl gave the others: a long-wire buffer 49 um east of the tag drove a bank's pin west
  # of it, and that net alone held 223 of the congested edges over the tag (run 031)
  corridor_buffers
  tag_crossings signal
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt

  # hold, which the top repairs here only: inputs first, by delay chains at the ports
  # (port_hold.tcl), then the registers. AXI paths are left out of the session's hold repair,
  # since with both corners loaded the flow reads axi_clk's latency with mixed corners.
  check_placement -verbose
  global_connect

  estimate_parasitics -global_routing
  puts "global_route: after repair"
  report_tns
  report_wns
  report_worst_slack -min
  puts "global_route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# hold is repaired in a stage of its own (hold_stage.tcl), which routes this database again: in
# this session, an incremental route after port_hold crashed in its first placement (signal 11
# in GlobalRouter::addDirtyNet, run 033)
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_setup.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_setup.sdc
