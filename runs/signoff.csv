name,figure,value
biu,bench_accept_rate_pct,100
biu,bench_drain_cycles_per_line,2
biu,bench_drain_cycles_per_line_b2slots,2.375
biu,bench_dsb_complete_cycles,4
biu,bench_nre_first_w_cycles,6
biu,cell_area_um2,10764
biu,core_area_um2,23692.5
biu,die_area_um2,24367.8
biu,excepted_endpoints,382
biu,exceptions,13
biu,hold_slack_ns,0.00829
biu,max_delays_ns,11.0718
biu,period_ns,1.0718
biu,power_mw,35.1621
biu,setup_slack_ns,0.019718
biu,synth_cells,70797
biu,timed_endpoints,59185
biu,wire_length_um,617676
biu_a1,bench_accept_rate_pct,100
biu_a1,bench_drain_cycles_per_line,2
biu_a1,bench_drain_cycles_per_line_b2slots,2.375
biu_a1,bench_dsb_complete_cycles,4
biu_a1,bench_nre_first_w_cycles,6
biu_a1,cell_area_um2,10764
biu_a1,core_area_um2,23692.5
biu_a1,die_area_um2,24367.8
biu_a1,excepted_endpoints,382
biu_a1,exceptions,13
biu_a1,hold_slack_ns,0.00829
biu_a1,max_delays_ns,11.0718
biu_a1,period_ns,1.0718
biu_a1,power_mw,35.1669
biu_a1,setup_slack_ns,0.012506
biu_a1,synth_cells,70810
biu_a1,timed_endpoints,59187
biu_a1,wire_length_um,619023
