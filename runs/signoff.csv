name,figure,value
mardan_tc,bench_directed_duplicate_fills,6
mardan_tc,bench_duplicate_fills,0
mardan_tc,bench_fill_beats_per_cycle,1
mardan_tc,bench_hit_latency_cycles,10
mardan_tc,bench_min_unit_share_pct,50
mardan_tc,bench_quads_per_cycle,1.613
mardan_tc,bench_u0_hit_pct,97.33
mardan_tc,bench_u1_hit_pct,96.87
mardan_tc,bench_u1_quads_per_cycle_u0_stalled,0.364
mardan_tc,cell_area_um2,7500.61
mardan_tc,core_area_um2,127734
mardan_tc,die_area_um2,129378
mardan_tc,excepted_endpoints,8
mardan_tc,exceptions,4
mardan_tc,hold_slack_ns,-0.130917
mardan_tc,max_delays_ns,0.909
mardan_tc,period_ns,0.909
mardan_tc,power_mw,167.278
mardan_tc,setup_slack_ns,-0.243064
mardan_tc,synth_cells,34018
mardan_tc,timed_endpoints,35828
mardan_tc,wire_length_um,1.09887e+06
tc_bank,bench_directed_duplicate_fills,6
tc_bank,bench_duplicate_fills,0
tc_bank,bench_fill_beats_per_cycle,1
tc_bank,bench_hit_latency_cycles,10
tc_bank,bench_min_unit_share_pct,50
tc_bank,bench_quads_per_cycle,1.613
tc_bank,bench_u0_hit_pct,97.33
tc_bank,bench_u1_hit_pct,96.87
tc_bank,bench_u1_quads_per_cycle_u0_stalled,0.364
tc_bank,cell_area_um2,2126.45
tc_bank,core_area_um2,13868.5
tc_bank,die_area_um2,14402.7
tc_bank,excepted_endpoints,0
tc_bank,exceptions,2
tc_bank,hold_slack_ns,0.00885
tc_bank,period_ns,0.909
tc_bank,power_mw,34.9542
tc_bank,setup_slack_ns,0.000474
tc_bank,synth_cells,12179
tc_bank,timed_endpoints,13102
tc_bank,wire_length_um,144256
tc_tag,bench_directed_duplicate_fills,6
tc_tag,bench_duplicate_fills,0
tc_tag,bench_fill_beats_per_cycle,1
tc_tag,bench_hit_latency_cycles,10
tc_tag,bench_min_unit_share_pct,50
tc_tag,bench_quads_per_cycle,1.613
tc_tag,bench_u0_hit_pct,97.33
tc_tag,bench_u1_hit_pct,96.87
tc_tag,bench_u1_quads_per_cycle_u0_stalled,0.364
tc_tag,cell_area_um2,7288.44
tc_tag,core_area_um2,19576.4
tc_tag,die_area_um2,20189.5
tc_tag,excepted_endpoints,0
tc_tag,exceptions,2
tc_tag,hold_slack_ns,0.005003
tc_tag,period_ns,0.909
tc_tag,power_mw,40.4289
tc_tag,setup_slack_ns,-0.021571
tc_tag,synth_cells,50285
tc_tag,timed_endpoints,26646
tc_tag,wire_length_um,393494
