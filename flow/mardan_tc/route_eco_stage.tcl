# The route ECO (route_eco.tcl) on a routed database, in a session of its own: it reads the
# detailed route's database and the router's report of it, and writes the database again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PROJECT_FLOW)/mardan_tc/route_eco.tcl
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
# the router's report then describes the database that was written
if {[file exists $::env(REPORTS_DIR)/5_route_eco_drc.rpt]} {
  file copy -force $::env(REPORTS_DIR)/5_route_eco_drc.rpt $::env(REPORTS_DIR)/5_route_drc.rpt
}
