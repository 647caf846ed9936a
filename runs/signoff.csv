name,figure,value
vdfe_port,bench_full_end_ns,30660
vdfe_port,bench_full_start_ns,30215
vdfe_port,bench_latency_cycles,12
vdfe_port,bench_quiet_end_ns,32642
vdfe_port,bench_quiet_start_ns,32197
vdfe_port,bench_symbols_per_kcycle,1000
vdfe_port,cell_area_um2,4315.52
vdfe_port,core_area_um2,9810.59
vdfe_port,die_area_um2,10268.8
vdfe_port,excepted_endpoints,4
vdfe_port,exceptions,3
vdfe_port,hold_slack_ns,0.011481
vdfe_port,period_ns,1.111
vdfe_port,power_mw,17.701
vdfe_port,setup_slack_ns,0.039808
vdfe_port,synth_cells,19842
vdfe_port,timed_endpoints,22762
vdfe_port,wire_length_um,129027
vdfe_port_1ghz,bench_full_end_ns,29750
vdfe_port_1ghz,bench_full_start_ns,29350
vdfe_port_1ghz,bench_latency_cycles,12
vdfe_port_1ghz,bench_quiet_end_ns,31678
vdfe_port_1ghz,bench_quiet_start_ns,31278
vdfe_port_1ghz,bench_symbols_per_kcycle,1000
vdfe_port_1ghz,cell_area_um2,4283.97
vdfe_port_1ghz,core_area_um2,9810.59
vdfe_port_1ghz,die_area_um2,10268.8
vdfe_port_1ghz,excepted_endpoints,4
vdfe_port_1ghz,exceptions,3
vdfe_port_1ghz,hold_slack_ns,0.007972
vdfe_port_1ghz,period_ns,1
vdfe_port_1ghz,power_mw,19.8565
vdfe_port_1ghz,setup_slack_ns,0.012046
vdfe_port_1ghz,synth_cells,20407
vdfe_port_1ghz,timed_endpoints,22762
vdfe_port_1ghz,wire_length_um,130506
vdfe_port_b0,bench_full_end_ns,30660
vdfe_port_b0,bench_full_start_ns,30215
vdfe_port_b0,bench_latency_cycles,12
vdfe_port_b0,bench_quiet_end_ns,32642
vdfe_port_b0,bench_quiet_start_ns,32197
vdfe_port_b0,bench_symbols_per_kcycle,1000
vdfe_port_b0,cell_area_um2,4355.75
vdfe_port_b0,core_area_um2,9810.59
vdfe_port_b0,die_area_um2,10268.8
vdfe_port_b0,excepted_endpoints,4
vdfe_port_b0,exceptions,3
vdfe_port_b0,hold_slack_ns,0.008213
vdfe_port_b0,period_ns,1.111
vdfe_port_b0,power_mw,17.7806
vdfe_port_b0,setup_slack_ns,0.039754
vdfe_port_b0,synth_cells,19842
vdfe_port_b0,timed_endpoints,22762
vdfe_port_b0,wire_length_um,129314
vdfe_top,bench_full_end_ns,30660
vdfe_top,bench_full_start_ns,30215
vdfe_top,bench_latency_cycles,12
vdfe_top,bench_quiet_end_ns,32642
vdfe_top,bench_quiet_start_ns,32197
vdfe_top,bench_symbols_per_kcycle,1000
vdfe_top,cell_area_um2,3159.33
vdfe_top,core_area_um2,113350
vdfe_top,die_area_um2,114810
vdfe_top,excepted_endpoints,414
vdfe_top,exceptions,16
vdfe_top,hold_slack_ns,0.004937
vdfe_top,max_delays_ns,1.111
vdfe_top,period_ns,1.111
vdfe_top,power_mw,152.305
vdfe_top,setup_slack_ns,0.088492
vdfe_top,synth_cells,11666
vdfe_top,timed_endpoints,15569
vdfe_top,wire_length_um,389416
vdfe_top_1ghz,bench_full_end_ns,29750
vdfe_top_1ghz,bench_full_start_ns,29350
vdfe_top_1ghz,bench_latency_cycles,12
vdfe_top_1ghz,bench_quiet_end_ns,31678
vdfe_top_1ghz,bench_quiet_start_ns,31278
vdfe_top_1ghz,bench_symbols_per_kcycle,1000
vdfe_top_1ghz,cell_area_um2,3115.78
vdfe_top_1ghz,core_area_um2,113350
vdfe_top_1ghz,die_area_um2,114810
vdfe_top_1ghz,excepted_endpoints,416
vdfe_top_1ghz,exceptions,16
vdfe_top_1ghz,hold_slack_ns,0.007695
vdfe_top_1ghz,max_delays_ns,1
vdfe_top_1ghz,period_ns,1
vdfe_top_1ghz,power_mw,170.614
vdfe_top_1ghz,setup_slack_ns,0.040442
vdfe_top_1ghz,synth_cells,11672
vdfe_top_1ghz,timed_endpoints,15570
vdfe_top_1ghz,wire_length_um,391789
vdfe_top_b0,bench_full_end_ns,30660
vdfe_top_b0,bench_full_start_ns,30215
vdfe_top_b0,bench_latency_cycles,12
vdfe_top_b0,bench_quiet_end_ns,32642
vdfe_top_b0,bench_quiet_start_ns,32197
vdfe_top_b0,bench_symbols_per_kcycle,1000
vdfe_top_b0,cell_area_um2,3222.63
vdfe_top_b0,core_area_um2,113350
vdfe_top_b0,die_area_um2,114810
vdfe_top_b0,excepted_endpoints,414
vdfe_top_b0,exceptions,16
vdfe_top_b0,hold_slack_ns,0.007058
vdfe_top_b0,max_delays_ns,1.111
vdfe_top_b0,period_ns,1.111
vdfe_top_b0,power_mw,153.172
vdfe_top_b0,setup_slack_ns,0.086905
vdfe_top_b0,synth_cells,11666
vdfe_top_b0,timed_endpoints,15569
vdfe_top_b0,wire_length_um,389964
vdfe_top_b1,bench_full_end_ns,30660
vdfe_top_b1,bench_full_start_ns,30215
vdfe_top_b1,bench_latency_cycles,12
vdfe_top_b1,bench_quiet_end_ns,32642
vdfe_top_b1,bench_quiet_start_ns,32197
vdfe_top_b1,bench_symbols_per_kcycle,1000
vdfe_top_b1,cell_area_um2,3250.25
vdfe_top_b1,core_area_um2,113350
vdfe_top_b1,die_area_um2,114810
vdfe_top_b1,excepted_endpoints,416
vdfe_top_b1,exceptions,16
vdfe_top_b1,hold_slack_ns,0.007058
vdfe_top_b1,max_delays_ns,1.111
vdfe_top_b1,period_ns,1.111
vdfe_top_b1,power_mw,153.211
vdfe_top_b1,setup_slack_ns,0.086736
vdfe_top_b1,synth_cells,11749
vdfe_top_b1,timed_endpoints,15586
vdfe_top_b1,wire_length_um,392048
