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
