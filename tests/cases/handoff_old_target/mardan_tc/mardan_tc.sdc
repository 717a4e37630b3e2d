current_design mardan_tc
create_clock -name core_clk -period 909.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min [get_ports {scan_en}]
set_input_delay -2727.0000 -clock [get_clocks {core_clk}] -max [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min [get_ports {test_mode}]
set_input_delay -2727.0000 -clock [get_clocks {core_clk}] -max [get_ports {test_mode}]
