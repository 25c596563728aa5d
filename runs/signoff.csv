name,figure,value
sirente_bpu,bench_override_bubbles,0
sirente_bpu,bench_redirect_cycles,4
sirente_bpu,bench_throughput_pct,100
sirente_bpu,cell_area_um2,9049.3
sirente_bpu,core_area_um2,28814.7
sirente_bpu,die_area_um2,29568.2
sirente_bpu,excepted_endpoints,296
sirente_bpu,exceptions,12
sirente_bpu,hold_slack_ns,0.006398
sirente_bpu,max_delays_ns,1.176
sirente_bpu,period_ns,1.176
sirente_bpu,power_mw,58.2417
sirente_bpu,setup_slack_ns,0.115632
sirente_bpu,synth_cells,38204
sirente_bpu,timed_endpoints,64920
sirente_bpu,wire_length_um,532090
sirente_bpu_1ghz,bench_override_bubbles,0
sirente_bpu_1ghz,bench_redirect_cycles,4
sirente_bpu_1ghz,bench_throughput_pct,100
sirente_bpu_1ghz,cell_area_um2,9064.21
sirente_bpu_1ghz,core_area_um2,28814.7
sirente_bpu_1ghz,die_area_um2,29568.2
sirente_bpu_1ghz,excepted_endpoints,296
sirente_bpu_1ghz,exceptions,12
sirente_bpu_1ghz,hold_slack_ns,0.00669
sirente_bpu_1ghz,max_delays_ns,1
sirente_bpu_1ghz,period_ns,1
sirente_bpu_1ghz,power_mw,65.1674
sirente_bpu_1ghz,setup_slack_ns,0.044751
sirente_bpu_1ghz,synth_cells,38177
sirente_bpu_1ghz,timed_endpoints,64920
sirente_bpu_1ghz,wire_length_um,538579
sirente_bpu_1ghz_stale_redirect,bench_override_bubbles,0
sirente_bpu_1ghz_stale_redirect,bench_redirect_cycles,4
sirente_bpu_1ghz_stale_redirect,bench_throughput_pct,100
sirente_bpu_1ghz_stale_redirect,cell_area_um2,9073.86
sirente_bpu_1ghz_stale_redirect,core_area_um2,28814.7
sirente_bpu_1ghz_stale_redirect,die_area_um2,29568.2
sirente_bpu_1ghz_stale_redirect,excepted_endpoints,296
sirente_bpu_1ghz_stale_redirect,exceptions,12
sirente_bpu_1ghz_stale_redirect,hold_slack_ns,0.006857
sirente_bpu_1ghz_stale_redirect,max_delays_ns,1
sirente_bpu_1ghz_stale_redirect,period_ns,1
sirente_bpu_1ghz_stale_redirect,power_mw,65.1892
sirente_bpu_1ghz_stale_redirect,setup_slack_ns,0.017164
sirente_bpu_1ghz_stale_redirect,synth_cells,38423
sirente_bpu_1ghz_stale_redirect,timed_endpoints,64920
sirente_bpu_1ghz_stale_redirect,wire_length_um,539380
sirente_bpu_compact,bench_override_bubbles,0
sirente_bpu_compact,bench_redirect_cycles,4
sirente_bpu_compact,bench_throughput_pct,100
sirente_bpu_compact,cell_area_um2,9001.39
sirente_bpu_compact,core_area_um2,25015.9
sirente_bpu_compact,die_area_um2,25718.3
sirente_bpu_compact,excepted_endpoints,296
sirente_bpu_compact,exceptions,12
sirente_bpu_compact,hold_slack_ns,0.005131
sirente_bpu_compact,max_delays_ns,1.176
sirente_bpu_compact,period_ns,1.176
sirente_bpu_compact,power_mw,58.3515
sirente_bpu_compact,setup_slack_ns,0.106881
sirente_bpu_compact,synth_cells,38547
sirente_bpu_compact,timed_endpoints,64920
sirente_bpu_compact,wire_length_um,485361
sirente_bpu_compact_1ghz,bench_override_bubbles,0
sirente_bpu_compact_1ghz,bench_redirect_cycles,4
sirente_bpu_compact_1ghz,bench_throughput_pct,100
sirente_bpu_compact_1ghz,cell_area_um2,9343
sirente_bpu_compact_1ghz,core_area_um2,25015.9
sirente_bpu_compact_1ghz,die_area_um2,25718.3
sirente_bpu_compact_1ghz,excepted_endpoints,296
sirente_bpu_compact_1ghz,exceptions,12
sirente_bpu_compact_1ghz,hold_slack_ns,0.014408
sirente_bpu_compact_1ghz,max_delays_ns,1
sirente_bpu_compact_1ghz,period_ns,1
sirente_bpu_compact_1ghz,power_mw,65.3381
sirente_bpu_compact_1ghz,setup_slack_ns,0.033406
sirente_bpu_compact_1ghz,synth_cells,38423
sirente_bpu_compact_1ghz,timed_endpoints,64992
sirente_bpu_compact_1ghz,wire_length_um,525042
sirente_bpu_compact_rehearsal,bench_override_bubbles,0
sirente_bpu_compact_rehearsal,bench_redirect_cycles,4
sirente_bpu_compact_rehearsal,bench_throughput_pct,100
sirente_bpu_compact_rehearsal,cell_area_um2,9197.27
sirente_bpu_compact_rehearsal,core_area_um2,25015.9
sirente_bpu_compact_rehearsal,die_area_um2,25718.3
sirente_bpu_compact_rehearsal,excepted_endpoints,296
sirente_bpu_compact_rehearsal,exceptions,12
sirente_bpu_compact_rehearsal,hold_slack_ns,0.010236
sirente_bpu_compact_rehearsal,max_delays_ns,1.176
sirente_bpu_compact_rehearsal,period_ns,1.176
sirente_bpu_compact_rehearsal,power_mw,58.2664
sirente_bpu_compact_rehearsal,setup_slack_ns,-0.009852
sirente_bpu_compact_rehearsal,synth_cells,38547
sirente_bpu_compact_rehearsal,timed_endpoints,64992
sirente_bpu_compact_rehearsal,wire_length_um,507704
sirente_bpu_compact_repaired,bench_override_bubbles,0
sirente_bpu_compact_repaired,bench_redirect_cycles,4
sirente_bpu_compact_repaired,bench_throughput_pct,100
sirente_bpu_compact_repaired,cell_area_um2,10033.7
sirente_bpu_compact_repaired,core_area_um2,25015.9
sirente_bpu_compact_repaired,die_area_um2,25718.3
sirente_bpu_compact_repaired,excepted_endpoints,300
sirente_bpu_compact_repaired,exceptions,14
sirente_bpu_compact_repaired,hold_slack_ns,0.012749
sirente_bpu_compact_repaired,max_delays_ns,11
sirente_bpu_compact_repaired,period_ns,1
sirente_bpu_compact_repaired,power_mw,65.7589
sirente_bpu_compact_repaired,setup_slack_ns,0.030975
sirente_bpu_compact_repaired,synth_cells,41725
sirente_bpu_compact_repaired,timed_endpoints,68772
sirente_bpu_compact_repaired,wire_length_um,543981
sirente_bpu_compact_spares,bench_override_bubbles,0
sirente_bpu_compact_spares,bench_redirect_cycles,4
sirente_bpu_compact_spares,bench_throughput_pct,100
sirente_bpu_compact_spares,cell_area_um2,9181.97
sirente_bpu_compact_spares,core_area_um2,25015.9
sirente_bpu_compact_spares,die_area_um2,25718.3
sirente_bpu_compact_spares,excepted_endpoints,296
sirente_bpu_compact_spares,exceptions,12
sirente_bpu_compact_spares,hold_slack_ns,0.011125
sirente_bpu_compact_spares,max_delays_ns,1.176
sirente_bpu_compact_spares,period_ns,1.176
sirente_bpu_compact_spares,power_mw,58.2141
sirente_bpu_compact_spares,setup_slack_ns,0.124133
sirente_bpu_compact_spares,synth_cells,38547
sirente_bpu_compact_spares,timed_endpoints,64992
sirente_bpu_compact_spares,wire_length_um,497429
sirente_bpu_stale_redirect,bench_override_bubbles,0
sirente_bpu_stale_redirect,bench_redirect_cycles,4
sirente_bpu_stale_redirect,bench_throughput_pct,100
sirente_bpu_stale_redirect,cell_area_um2,9053.8
sirente_bpu_stale_redirect,core_area_um2,28814.7
sirente_bpu_stale_redirect,die_area_um2,29568.2
sirente_bpu_stale_redirect,excepted_endpoints,296
sirente_bpu_stale_redirect,exceptions,12
sirente_bpu_stale_redirect,hold_slack_ns,0.006398
sirente_bpu_stale_redirect,max_delays_ns,1.176
sirente_bpu_stale_redirect,period_ns,1.176
sirente_bpu_stale_redirect,power_mw,58.2508
sirente_bpu_stale_redirect,setup_slack_ns,0.036929
sirente_bpu_stale_redirect,synth_cells,38547
sirente_bpu_stale_redirect,timed_endpoints,64920
sirente_bpu_stale_redirect,wire_length_um,532260
