current_design tc_bank
create_clock -name core_clk -period 909.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min [get_ports {scan_in[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min [get_ports {scan_out[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
