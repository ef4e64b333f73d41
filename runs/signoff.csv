name,figure,value
biu,bench_accept_rate_pct,100
biu,bench_drain_cycles_per_line,2
biu,bench_drain_cycles_per_line_b2slots,2.375
biu,bench_dsb_complete_cycles,4
biu,bench_nre_first_w_cycles,6
biu,cell_area_um2,10698
biu,core_area_um2,23692.5
biu,die_area_um2,24367.8
biu,excepted_endpoints,384
biu,exceptions,13
biu,hold_slack_ns,0.006552
biu,max_delays_ns,11.0718
biu,period_ns,1.0718
biu,power_mw,35.049
biu,setup_slack_ns,0.021218
biu,synth_cells,71556
biu,timed_endpoints,59298
biu,wire_length_um,598557
biu_a1,bench_accept_rate_pct,100
biu_a1,bench_drain_cycles_per_line,2
biu_a1,bench_drain_cycles_per_line_b2slots,2.375
biu_a1,bench_dsb_complete_cycles,4
biu_a1,bench_nre_first_w_cycles,6
biu_a1,cell_area_um2,10698
biu_a1,core_area_um2,23692.5
biu_a1,die_area_um2,24367.8
biu_a1,excepted_endpoints,384
biu_a1,exceptions,13
biu_a1,hold_slack_ns,0.0073
biu_a1,max_delays_ns,11.0718
biu_a1,period_ns,1.0718
biu_a1,power_mw,35.0539
biu_a1,setup_slack_ns,0.021218
biu_a1,synth_cells,71569
biu_a1,timed_endpoints,59300
biu_a1,wire_length_um,599519
