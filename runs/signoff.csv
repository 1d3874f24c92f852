name,figure,value
tmr_slice,bench_bank_flood_expiry_delay_cycles,1088
tmr_slice,bench_cycles,8279
tmr_slice,bench_events_per_cycle,2
tmr_slice,bench_gate_close_event_delay_cycles,100
tmr_slice,bench_idle_end_ns,55743
tmr_slice,bench_idle_start_ns,43983
tmr_slice,bench_lone_timer_delay_cycles,93
tmr_slice,bench_lone_timer_pairs_delay_cycles,102
tmr_slice,bench_oneconn_flood_expiry_delay_cycles,101
tmr_slice,bench_reset_ready_cycles,281
tmr_slice,bench_slice_banks_events_per_cycle,1
tmr_slice,bench_slice_onebank_events_per_cycle,0.5007
tmr_slice,bench_slice_oneconn_events_per_cycle,0.1667
tmr_slice,bench_storm_response_latency_cycles,15
tmr_slice,bench_storm_slice_events_per_cycle,0.75
tmr_slice,bench_tick_while_waiting_delay_cycles,104
tmr_slice,cell_area_um2,5731.79
tmr_slice,core_area_um2,18767.5
tmr_slice,die_area_um2,19380.5
tmr_slice,excepted_endpoints,0
tmr_slice,exceptions,1
tmr_slice,hold_slack_ns,0.000859
tmr_slice,period_ns,1.176
tmr_slice,power_mw,15.0319
tmr_slice,setup_slack_ns,0.047404
tmr_slice,synth_cells,34620
tmr_slice,timed_endpoints,30496
tmr_slice,wire_length_um,320182
tmr_slice_eco,bench_bank_flood_expiry_delay_cycles,1088
tmr_slice_eco,bench_cycles,8279
tmr_slice_eco,bench_events_per_cycle,2
tmr_slice_eco,bench_gate_close_event_delay_cycles,100
tmr_slice_eco,bench_idle_end_ns,55743
tmr_slice_eco,bench_idle_start_ns,43983
tmr_slice_eco,bench_lone_timer_delay_cycles,93
tmr_slice_eco,bench_lone_timer_pairs_delay_cycles,102
tmr_slice_eco,bench_oneconn_flood_expiry_delay_cycles,101
tmr_slice_eco,bench_reset_ready_cycles,281
tmr_slice_eco,bench_slice_banks_events_per_cycle,1
tmr_slice_eco,bench_slice_onebank_events_per_cycle,0.5007
tmr_slice_eco,bench_slice_oneconn_events_per_cycle,0.1667
tmr_slice_eco,bench_storm_response_latency_cycles,15
tmr_slice_eco,bench_storm_slice_events_per_cycle,0.75
tmr_slice_eco,bench_tick_while_waiting_delay_cycles,104
tmr_slice_eco,cell_area_um2,5731.7
tmr_slice_eco,core_area_um2,18767.5
tmr_slice_eco,die_area_um2,19380.5
tmr_slice_eco,excepted_endpoints,0
tmr_slice_eco,exceptions,1
tmr_slice_eco,hold_slack_ns,0.000848
tmr_slice_eco,period_ns,1.176
tmr_slice_eco,power_mw,15.0232
tmr_slice_eco,setup_slack_ns,0.047529
tmr_slice_eco,synth_cells,34619
tmr_slice_eco,timed_endpoints,30496
tmr_slice_eco,wire_length_um,320231
tmr_slice_eco2,bench_bank_flood_expiry_delay_cycles,1088
tmr_slice_eco2,bench_cycles,8279
tmr_slice_eco2,bench_events_per_cycle,2
tmr_slice_eco2,bench_gate_close_event_delay_cycles,100
tmr_slice_eco2,bench_idle_end_ns,55743
tmr_slice_eco2,bench_idle_start_ns,43983
tmr_slice_eco2,bench_lone_timer_delay_cycles,93
tmr_slice_eco2,bench_lone_timer_pairs_delay_cycles,102
tmr_slice_eco2,bench_oneconn_flood_expiry_delay_cycles,101
tmr_slice_eco2,bench_probe_rearm_meetings_probe_first,60
tmr_slice_eco2,bench_probe_rearm_meetings_rearm_first,9
tmr_slice_eco2,bench_reset_ready_cycles,281
tmr_slice_eco2,bench_slice_banks_events_per_cycle,1
tmr_slice_eco2,bench_slice_onebank_events_per_cycle,0.5007
tmr_slice_eco2,bench_slice_oneconn_events_per_cycle,0.1667
tmr_slice_eco2,bench_storm_response_latency_cycles,15
tmr_slice_eco2,bench_storm_slice_events_per_cycle,0.75
tmr_slice_eco2,bench_tick_while_waiting_delay_cycles,104
tmr_slice_eco2,cell_area_um2,5731.7
tmr_slice_eco2,core_area_um2,18767.5
tmr_slice_eco2,die_area_um2,19380.5
tmr_slice_eco2,excepted_endpoints,0
tmr_slice_eco2,exceptions,1
tmr_slice_eco2,hold_slack_ns,0.001044
tmr_slice_eco2,period_ns,1.176
tmr_slice_eco2,power_mw,15.0245
tmr_slice_eco2,setup_slack_ns,0.047526
tmr_slice_eco2,synth_cells,34614
tmr_slice_eco2,timed_endpoints,30496
tmr_slice_eco2,wire_length_um,320814
wabash_tmr,bench_bank_flood_expiry_delay_cycles,1088
wabash_tmr,bench_cycles,8279
wabash_tmr,bench_events_per_cycle,2
wabash_tmr,bench_gate_close_event_delay_cycles,100
wabash_tmr,bench_idle_end_ns,55743
wabash_tmr,bench_idle_start_ns,43983
wabash_tmr,bench_lone_timer_delay_cycles,93
wabash_tmr,bench_lone_timer_pairs_delay_cycles,102
wabash_tmr,bench_oneconn_flood_expiry_delay_cycles,101
wabash_tmr,bench_reset_ready_cycles,281
wabash_tmr,bench_slice_banks_events_per_cycle,1
wabash_tmr,bench_slice_onebank_events_per_cycle,0.5007
wabash_tmr,bench_slice_oneconn_events_per_cycle,0.1667
wabash_tmr,bench_storm_response_latency_cycles,15
wabash_tmr,bench_storm_slice_events_per_cycle,0.75
wabash_tmr,bench_tick_while_waiting_delay_cycles,104
wabash_tmr,cell_area_um2,4650.63
wabash_tmr,core_area_um2,182285
wabash_tmr,die_area_um2,190021
wabash_tmr,excepted_endpoints,87
wabash_tmr,exceptions,2
wabash_tmr,hold_slack_ns,0.001372
wabash_tmr,period_ns,1.176
wabash_tmr,power_mw,129.747
wabash_tmr,setup_slack_ns,0.010506
wabash_tmr,synth_cells,24157
wabash_tmr,timed_endpoints,26412
wabash_tmr,wire_length_um,502385
wabash_tmr_eco,bench_bank_flood_expiry_delay_cycles,1088
wabash_tmr_eco,bench_cycles,8279
wabash_tmr_eco,bench_events_per_cycle,2
wabash_tmr_eco,bench_gate_close_event_delay_cycles,100
wabash_tmr_eco,bench_idle_end_ns,55743
wabash_tmr_eco,bench_idle_start_ns,43983
wabash_tmr_eco,bench_lone_timer_delay_cycles,93
wabash_tmr_eco,bench_lone_timer_pairs_delay_cycles,102
wabash_tmr_eco,bench_oneconn_flood_expiry_delay_cycles,101
wabash_tmr_eco,bench_reset_ready_cycles,281
wabash_tmr_eco,bench_slice_banks_events_per_cycle,1
wabash_tmr_eco,bench_slice_onebank_events_per_cycle,0.5007
wabash_tmr_eco,bench_slice_oneconn_events_per_cycle,0.1667
wabash_tmr_eco,bench_storm_response_latency_cycles,15
wabash_tmr_eco,bench_storm_slice_events_per_cycle,0.75
wabash_tmr_eco,bench_tick_while_waiting_delay_cycles,104
wabash_tmr_eco,cell_area_um2,4650.63
wabash_tmr_eco,core_area_um2,182285
wabash_tmr_eco,die_area_um2,190021
wabash_tmr_eco,excepted_endpoints,87
wabash_tmr_eco,exceptions,2
wabash_tmr_eco,hold_slack_ns,0.001372
wabash_tmr_eco,period_ns,1.176
wabash_tmr_eco,power_mw,129.678
wabash_tmr_eco,setup_slack_ns,0.010506
wabash_tmr_eco,synth_cells,24157
wabash_tmr_eco,timed_endpoints,26412
wabash_tmr_eco,wire_length_um,502385
wabash_tmr_eco2,bench_bank_flood_expiry_delay_cycles,1088
wabash_tmr_eco2,bench_cycles,8279
wabash_tmr_eco2,bench_events_per_cycle,2
wabash_tmr_eco2,bench_gate_close_event_delay_cycles,100
wabash_tmr_eco2,bench_idle_end_ns,55743
wabash_tmr_eco2,bench_idle_start_ns,43983
wabash_tmr_eco2,bench_lone_timer_delay_cycles,93
wabash_tmr_eco2,bench_lone_timer_pairs_delay_cycles,102
wabash_tmr_eco2,bench_oneconn_flood_expiry_delay_cycles,101
wabash_tmr_eco2,bench_probe_rearm_meetings_probe_first,60
wabash_tmr_eco2,bench_probe_rearm_meetings_rearm_first,9
wabash_tmr_eco2,bench_reset_ready_cycles,281
wabash_tmr_eco2,bench_slice_banks_events_per_cycle,1
wabash_tmr_eco2,bench_slice_onebank_events_per_cycle,0.5007
wabash_tmr_eco2,bench_slice_oneconn_events_per_cycle,0.1667
wabash_tmr_eco2,bench_storm_response_latency_cycles,15
wabash_tmr_eco2,bench_storm_slice_events_per_cycle,0.75
wabash_tmr_eco2,bench_tick_while_waiting_delay_cycles,104
wabash_tmr_eco2,cell_area_um2,4667.04
wabash_tmr_eco2,core_area_um2,182285
wabash_tmr_eco2,die_area_um2,190021
wabash_tmr_eco2,excepted_endpoints,87
wabash_tmr_eco2,exceptions,2
wabash_tmr_eco2,hold_slack_ns,0.001372
wabash_tmr_eco2,period_ns,1.176
wabash_tmr_eco2,power_mw,129.674
wabash_tmr_eco2,setup_slack_ns,0.010506
wabash_tmr_eco2,synth_cells,24157
wabash_tmr_eco2,timed_endpoints,26412
wabash_tmr_eco2,wire_length_um,502667
