# after the top's global placement: the scan chains by location (as at every level), then the
# buffer trees of the test controls
source $::env(PROJECT_FLOW)/scan_stitch.tcl
source $::env(PROJECT_FLOW)/mardan_tc/control_trees.tcl
