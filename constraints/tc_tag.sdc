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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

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

# requests from the edge decode, and the reset
set register_inputs [get_ports {rst_n req*_valid req*_line* req*_sector_* req*_select*}]
set_input_delay {*}$outside -max 632 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs

# credits, completions and return events into counters and pointers
set counter_inputs [get_ports {disp*_credit* miss_credit done_valid done_id* event_pop*}]
set_input_delay {*}$outside -max 582 $counter_inputs
set_input_delay {*}$outside -min 0 $counter_inputs

# invalidate, which clears every valid bit
set_input_delay {*}$outside -max 482 [get_ports ctl_invalidate]
set_input_delay {*}$outside -min 0 [get_ports ctl_invalidate]

# ready, dispatch, miss and control flops
set flop_outputs [get_ports {req*_ready disp*_valid disp*_row* disp*_sector_* disp*_select* miss_valid miss_line* miss_id* miss_way* ctl_idle ctl_miss*}]
set_output_delay {*}$outside -max 732 $flop_outputs
set_output_delay {*}$outside -min 0 $flop_outputs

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
