set timing_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
}
if {$timing_mode ni {func shift flow}} {
    error "SIGNOFF_MODE is $timing_mode, expected func or shift"
}

# clock
# the flow takes the first clk_period of this file as its synthesis target
set clk_period 909
if {$timing_mode eq "shift"} {
    set clk_period 10000
}
create_clock -name core_clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# test controls
if {$timing_mode eq "func"} {
    # scan muxes pass functional data in this mode
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$timing_mode eq "shift"} {
    # every scan flop takes its scan input in this mode
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drive and load
# timing views are written with TIMING_VIEWS set to 1, which leaves the driving cell out because
# write_timing_model would count it into every arc and the top adds its own
set timing_views 0
if {[info exists ::env(TIMING_VIEWS)]} {
    set timing_views $::env(TIMING_VIEWS)
}
if {[info exists ::TIMING_VIEWS]} {
    set timing_views $::TIMING_VIEWS
}
if {!$timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# reset
set_input_delay {*}$outside -max 632 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# reads from the tag dispatch
set read_inputs [get_ports {rd*_valid rd*_row*}]
set_input_delay {*}$outside -max 562 $read_inputs
set_input_delay {*}$outside -min 0 $read_inputs

# fills from the top's register beside the bank
set fill_inputs [get_ports {fill_valid fill_row* fill_id* fill_data*}]
set_input_delay {*}$outside -max 420 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs

# queue pops
set_input_delay {*}$outside -max 560 [get_ports rq*_pop]
set_input_delay {*}$outside -min 0 [get_ports rq*_pop]

# credits and fill completions
set flop_outputs [get_ports {rd*_credit fill_done fill_done_id*}]
set_output_delay {*}$outside -max 732 $flop_outputs
set_output_delay {*}$outside -min 0 $flop_outputs

# return data
set_output_delay {*}$outside -max 682 [get_ports rq*_data*]
set_output_delay {*}$outside -min 0 [get_ports rq*_data*]

# queue heads, read by an assertion only
set_output_delay {*}$outside -max 712 [get_ports rq*_valid]
set_output_delay {*}$outside -min 0 [get_ports rq*_valid]

# scan, and the test controls that only the flow leaves free
set scan_budget [expr {0.6 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]

# in the flow's own mode the test controls are timed at the functional period, where they never
# switch, so they get no budget there and their trees stay short without holding up repair
set control_budget [expr {$timing_mode eq "flow" ? 0 : $scan_budget}]
set_input_delay {*}$outside -max $control_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
