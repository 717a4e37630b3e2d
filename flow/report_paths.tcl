source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

# a sign-off mode holds scan_en and test_mode by case analysis on top of the flow's constraints
set mode flow
if { [info exists ::env(REPORT_MODE)] } {
  set mode $::env(REPORT_MODE)
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
}
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/paths_$::env(REPORT_STAGE)_$mode.txt
report_checks -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
  -format summary > $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} >> $report
report_tns
report_wns
