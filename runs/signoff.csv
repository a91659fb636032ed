name,figure,value
pme,bench_cycles,44578
pme,bench_scan_rate_pct,99.39
pme,bench_unmarked_copy_cycles,45
pme,cell_area_um2,9809.64
pme,core_area_um2,55434.3
pme,die_area_um2,57529.2
pme,excepted_endpoints,63
pme,exceptions,8
pme,hold_slack_ns,0.006086
pme,max_delays_ns,6.907
pme,period_ns,0.909
pme,power_mw,62.18
pme,setup_slack_ns,0.027365
pme,synth_cells,52438
pme,timed_endpoints,50685
pme,wire_length_um,572415
