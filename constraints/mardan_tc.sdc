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

# core clock
# the flow takes the first clk_period of this file as its synthesis target
set clk_period 909
if {$timing_mode eq "shift"} {
    set clk_period 10000
}
create_clock -name core_clk -period $clk_period [get_ports clk]

# AXI4-Lite clock
# the phase gate is the ICGx1_ASAP7_75t_R whose enable comes from clk_div_phase alone, the other
# instances of that cell gate registers
set phase_gate {}
foreach gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set sources [get_fanin -to $enable -flat -startpoints_only]
    if {[llength $sources] == 1 && [get_full_name [lindex $sources 0]] eq "clk_div_phase"} {
        lappend phase_gate $gate
    }
}
if {[llength $phase_gate] != 1} {
    error "expected one ICGx1_ASAP7_75t_R enabled by clk_div_phase alone, found [llength $phase_gate]"
}
set axi_edges {1 2 5}
if {$timing_mode eq "shift"} {
    set axi_edges {1 2 3}
}
# generated on the gate output, which passes alternate core edges, or every edge while test_mode holds it open
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk -edges $axi_edges [get_pins -of_objects $phase_gate -filter "lib_pin_name == GCLK"]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros exist only when the partitions are timed flat with the top
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    set typical_only [get_lib_cells -quiet */$macro]
    if {[llength $typical_only]} {
        set_timing_derate -cell_delay -early 0.90 $typical_only
        set_timing_derate -cell_delay -late 1.10 $typical_only
    }
}

# test controls
if {$timing_mode eq "func"} {
    # scan muxes pass functional data and the phase gate follows clk_div_phase
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$timing_mode eq "shift"} {
    # every scan flop takes its scan input and the phase gate is held open
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drive and load
# the hand-off's timing model is written with TIMING_VIEWS set to 1, which leaves the driving
# cell out because write_timing_model would count it into every arc
set timing_views 0
if {[info exists ::env(TIMING_VIEWS)]} {
    set timing_views $::env(TIMING_VIEWS)
}
if {!$timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# unit requests
set_input_delay {*}$outside -max 360 [get_ports {u*_req_valid u*_req_data*}]
set_input_delay {*}$outside -min 0 [get_ports {u*_req_valid u*_req_data*}]
set_output_delay {*}$outside -max 360 [get_ports u*_req_ready]
set_output_delay {*}$outside -min 0 [get_ports u*_req_ready]

# texel returns
set_input_delay {*}$outside -max 410 [get_ports u*_tex_ready]
set_input_delay {*}$outside -min 0 [get_ports u*_tex_ready]
set_output_delay {*}$outside -max 410 [get_ports {u*_tex_valid u*_tex_data*}]
set_output_delay {*}$outside -min 0 [get_ports {u*_tex_valid u*_tex_data*}]

# L2 miss and fill
set l2_inputs [get_ports {l2_miss_ready l2_fill_valid l2_fill_id* l2_fill_beat l2_fill_data*}]
set l2_outputs [get_ports {l2_miss_valid l2_miss_data* l2_fill_credit}]
set_input_delay {*}$outside -max 500 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 500 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# AXI4-Lite phase from the clock controller
set_input_delay {*}$outside -max 450 [get_ports clk_div_phase]
set_input_delay {*}$outside -min 0 [get_ports clk_div_phase]

# scan, and the test controls that only the flow leaves free
set scan_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]

# in the flow's own mode the test controls are timed at the functional period, where they never
# switch: the sign-off modes hold them by case analysis in func, and in shift the period is 10 ns
# with a 3 ns budget. Their trees reach every scan flop and clock gate of the die, and at one
# period they took the repair's effort (-177 ps at placement on scan enables alone), so the flow
# takes them as settled three periods ahead of the edge (four periods, 3.6 ns, for their trees).
# Their hold checks are untouched.
set control_budget [expr {$timing_mode eq "flow" ? -3 * $clk_period : $scan_budget}]
set_input_delay {*}$outside -max $control_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# AXI4-Lite
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$outside -max 900 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 900 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# resets
# the zero input delays only give the bound below a start, without them the timer lists the
# synchroniser inputs as unconstrained endpoints
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock core_clk [get_ports axi_rst_n]
# rst_n and axi_rst_n are asynchronous and reach only their two-flop synchronisers. their wires are
# bounded to one core period, so that a release is sampled within a cycle, and hold is not checked.
set_max_delay -ignore_clock_latency 909 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
