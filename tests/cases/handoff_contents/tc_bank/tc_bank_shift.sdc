current_design tc_bank
create_clock -name core_clk -period 909.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {core_clk}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
