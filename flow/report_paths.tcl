source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set stage [string index $::env(REPORT_STAGE) 0]

# after the tree, port budgets count from its mean arrival
if { $stage >= 4 } {
  set ::clock_tree_built 1
}

# a sign-off mode holds scan_en and test_mode by case analysis on top of the flow's constraints
set mode flow
if { [info exists ::env(REPORT_MODE)] } {
  set mode $::env(REPORT_MODE)
  set ::env(SIGNOFF_MODE) $mode
}
if { $stage >= 4 || $mode ne "flow" } {
  read_sdc $::env(SDC_FILE)
}

if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
if { $stage >= 6 } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif { $stage >= 5 } {
  estimate_parasitics -global_routing
} else {
  # clock wires as the tree step estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/paths_$::env(REPORT_STAGE)_$mode.txt
report_checks -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
  -format summary > $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} \
  -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded >> $report
report_clock_skew >> $report
report_tns
report_wns
report_worst_slack -min
