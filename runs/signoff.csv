name,figure,value
pme,bench_cycles,44578
pme,bench_scan_rate_pct,99.39
pme,bench_unmarked_copy_cycles,44
pme,cell_area_um2,9164.96
pme,core_area_um2,55434.3
pme,die_area_um2,57529.2
pme,excepted_endpoints,63
pme,exceptions,8
pme,hold_slack_ns,0.012605
pme,max_delays_ns,6.907
pme,period_ns,0.909
pme,power_mw,61.927
pme,setup_slack_ns,0.028732
pme,synth_cells,51232
pme,timed_endpoints,51257
pme,wire_length_um,586627
pme_eco1,bench_cycles,44602
pme_eco1,bench_scan_rate_pct,99.39
pme_eco1,bench_unmarked_copy_cycles,44
pme_eco1,cell_area_um2,9353.41
pme_eco1,core_area_um2,55434.3
pme_eco1,die_area_um2,57529.2
pme_eco1,excepted_endpoints,63
pme_eco1,exceptions,8
pme_eco1,hold_slack_ns,0.011003
pme_eco1,max_delays_ns,6.907
pme_eco1,period_ns,0.909
pme_eco1,power_mw,62.0511
pme_eco1,setup_slack_ns,0.015028
pme_eco1,synth_cells,51898
pme_eco1,timed_endpoints,51747
pme_eco1,wire_length_um,632388
pme_eco2,bench_cycles,44602
pme_eco2,bench_scan_rate_pct,99.39
pme_eco2,bench_unmarked_copy_cycles,44
pme_eco2,cell_area_um2,9532.68
pme_eco2,core_area_um2,55434.3
pme_eco2,die_area_um2,57529.2
pme_eco2,excepted_endpoints,63
pme_eco2,exceptions,8
pme_eco2,hold_slack_ns,0.007645
pme_eco2,max_delays_ns,6.679
pme_eco2,period_ns,0.833
pme_eco2,power_mw,65.6459
pme_eco2,setup_slack_ns,0.010209
pme_eco2,synth_cells,52035
pme_eco2,timed_endpoints,51751
pme_eco2,wire_length_um,611282
pme_g1200,bench_cycles,44602
pme_g1200,bench_scan_rate_pct,99.39
pme_g1200,bench_unmarked_copy_cycles,44
pme_g1200,cell_area_um2,9375.13
pme_g1200,core_area_um2,55434.3
pme_g1200,die_area_um2,57529.2
pme_g1200,excepted_endpoints,63
pme_g1200,exceptions,8
pme_g1200,hold_slack_ns,0.000466
pme_g1200,max_delays_ns,6.679
pme_g1200,period_ns,0.833
pme_g1200,power_mw,65.759
pme_g1200,setup_slack_ns,0.006337
pme_g1200,synth_cells,51819
pme_g1200,timed_endpoints,51747
pme_g1200,wire_length_um,610961
pme_g1200s,bench_cycles,44602
pme_g1200s,bench_scan_rate_pct,99.39
pme_g1200s,bench_unmarked_copy_cycles,44
pme_g1200s,cell_area_um2,9532.68
pme_g1200s,core_area_um2,55434.3
pme_g1200s,die_area_um2,57529.2
pme_g1200s,excepted_endpoints,63
pme_g1200s,exceptions,8
pme_g1200s,hold_slack_ns,0.007654
pme_g1200s,max_delays_ns,6.679
pme_g1200s,period_ns,0.833
pme_g1200s,power_mw,65.6459
pme_g1200s,setup_slack_ns,0.010209
pme_g1200s,synth_cells,51819
pme_g1200s,timed_endpoints,51747
pme_g1200s,wire_length_um,611214
pme_r15,bench_cycles,44602
pme_r15,bench_scan_rate_pct,99.39
pme_r15,bench_unmarked_copy_cycles,44
pme_r15,cell_area_um2,9535.07
pme_r15,core_area_um2,55434.3
pme_r15,die_area_um2,57529.2
pme_r15,excepted_endpoints,63
pme_r15,exceptions,8
pme_r15,hold_slack_ns,0.008905
pme_r15,max_delays_ns,6.679
pme_r15,period_ns,0.833
pme_r15,power_mw,65.6707
pme_r15,setup_slack_ns,0.023564
pme_r15,synth_cells,51979
pme_r15,timed_endpoints,51751
pme_r15,wire_length_um,602140
