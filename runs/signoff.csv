name,figure,value
chinaberry_acq,bench_cycles_per_ms,1024
chinaberry_acq,bench_search_overhead_cycles,1210
chinaberry_acq,cell_area_um2,650624
chinaberry_acq,core_area_um2,4.80651e+06
chinaberry_acq,die_area_um2,4.90091e+06
chinaberry_acq,excepted_endpoints,818
chinaberry_acq,exceptions,8
chinaberry_acq,hold_slack_ns,0.104923
chinaberry_acq,max_delays_ns,20
chinaberry_acq,multicycles,3
chinaberry_acq,period_ns,12.218
chinaberry_acq,power_mw,110.714
chinaberry_acq,setup_slack_ns,1.21882
chinaberry_acq,synth_cells,47914
chinaberry_acq,timed_endpoints,52257
chinaberry_acq,wire_length_um,2.54312e+06
chinaberry_acq-b1,bench_cycles_per_ms,1024
chinaberry_acq-b1,bench_search_overhead_cycles,1210
chinaberry_acq-b1,cell_area_um2,655680
chinaberry_acq-b1,core_area_um2,4.80651e+06
chinaberry_acq-b1,die_area_um2,4.90091e+06
chinaberry_acq-b1,excepted_endpoints,824
chinaberry_acq-b1,exceptions,8
chinaberry_acq-b1,hold_slack_ns,0.10317
chinaberry_acq-b1,max_delays_ns,20
chinaberry_acq-b1,multicycles,3
chinaberry_acq-b1,period_ns,12.218
chinaberry_acq-b1,power_mw,110.771
chinaberry_acq-b1,setup_slack_ns,1.2187
chinaberry_acq-b1,synth_cells,48055
chinaberry_acq-b1,timed_endpoints,52275
chinaberry_acq-b1,wire_length_um,2.59551e+06
chinaberry_acq-compact,bench_cycles_per_ms,1024
chinaberry_acq-compact,bench_search_overhead_cycles,1210
chinaberry_acq-compact,cell_area_um2,651977
chinaberry_acq-compact,core_area_um2,3.64281e+06
chinaberry_acq-compact,die_area_um2,3.72507e+06
chinaberry_acq-compact,die_aspect,1.3986
chinaberry_acq-compact,excepted_endpoints,824
chinaberry_acq-compact,exceptions,8
chinaberry_acq-compact,hold_slack_ns,0.091296
chinaberry_acq-compact,max_delays_ns,20
chinaberry_acq-compact,multicycles,3
chinaberry_acq-compact,period_ns,12.218
chinaberry_acq-compact,power_mw,109.718
chinaberry_acq-compact,setup_slack_ns,0.717657
chinaberry_acq-compact,synth_cells,48055
chinaberry_acq-compact,timed_endpoints,52275
chinaberry_acq-compact,wire_length_um,2.60156e+06
chinaberry_acq-fast,bench_cycles_per_ms,1024
chinaberry_acq-fast,bench_search_overhead_cycles,1210
chinaberry_acq-fast,cell_area_um2,675666
chinaberry_acq-fast,core_area_um2,4.80651e+06
chinaberry_acq-fast,die_area_um2,4.90091e+06
chinaberry_acq-fast,die_aspect,1.3954
chinaberry_acq-fast,excepted_endpoints,840
chinaberry_acq-fast,exceptions,8
chinaberry_acq-fast,hold_slack_ns,0.099652
chinaberry_acq-fast,max_delays_ns,20
chinaberry_acq-fast,multicycles,3
chinaberry_acq-fast,period_ns,10.182
chinaberry_acq-fast,power_mw,131.126
chinaberry_acq-fast,setup_slack_ns,0.779273
chinaberry_acq-fast,synth_cells,52270
chinaberry_acq-fast,timed_endpoints,52191
chinaberry_acq-fast,wire_length_um,2.64749e+06
chinaberry_acq-fast-m1,bench_cycles_per_ms,1024
chinaberry_acq-fast-m1,bench_search_overhead_cycles,1210
chinaberry_acq-fast-m1,cell_area_um2,675666
chinaberry_acq-fast-m1,core_area_um2,4.80651e+06
chinaberry_acq-fast-m1,die_area_um2,4.90091e+06
chinaberry_acq-fast-m1,die_aspect,1.3954
chinaberry_acq-fast-m1,excepted_endpoints,854
chinaberry_acq-fast-m1,exceptions,8
chinaberry_acq-fast-m1,hold_slack_ns,0.099652
chinaberry_acq-fast-m1,max_delays_ns,20
chinaberry_acq-fast-m1,multicycles,3
chinaberry_acq-fast-m1,period_ns,10.182
chinaberry_acq-fast-m1,power_mw,131.129
chinaberry_acq-fast-m1,setup_slack_ns,0.57796
chinaberry_acq-fast-m1,synth_cells,51696
chinaberry_acq-fast-m1,timed_endpoints,52219
chinaberry_acq-fast-m1,wire_length_um,2.65354e+06
chinaberry_acq-lp,bench_cycles_per_ms,1024
chinaberry_acq-lp,bench_search_overhead_cycles,1210
chinaberry_acq-lp,cell_area_um2,647240
chinaberry_acq-lp,core_area_um2,3.64281e+06
chinaberry_acq-lp,die_area_um2,3.72507e+06
chinaberry_acq-lp,die_aspect,1.3986
chinaberry_acq-lp,excepted_endpoints,824
chinaberry_acq-lp,exceptions,8
chinaberry_acq-lp,hold_slack_ns,0.100428
chinaberry_acq-lp,max_delays_ns,20
chinaberry_acq-lp,multicycles,3
chinaberry_acq-lp,period_ns,12.218
chinaberry_acq-lp,power_mw,78.5058
chinaberry_acq-lp,setup_slack_ns,1.59405
chinaberry_acq-lp,synth_cells,48183
chinaberry_acq-lp,timed_endpoints,50315
chinaberry_acq-lp,wire_length_um,2.62791e+06
