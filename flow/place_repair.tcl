# the stock flow repairs setup only after the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
report_tns
report_wns
