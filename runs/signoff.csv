name,figure,value
sussex_dmc,bench_critical_wait_max,32
sussex_dmc,bench_first_beat_latency_max,6
sussex_dmc,bench_sustained_pct,83
sussex_dmc,cell_area_um2,1.49475e+06
sussex_dmc,core_area_um2,4.18874e+06
sussex_dmc,die_area_um2,4.28074e+06
sussex_dmc,excepted_endpoints,17622
sussex_dmc,exceptions,8
sussex_dmc,hold_slack_ns,0.048872
sussex_dmc,max_delays_ns,7.299
sussex_dmc,period_ns,7.299
sussex_dmc,power_mw,55.687
sussex_dmc,setup_slack_ns,0.812946
sussex_dmc,synth_cells,56636
sussex_dmc,timed_endpoints,103072
sussex_dmc,wire_length_um,6.34162e+06
sussex_dmc-a1,bench_critical_wait_max,16
sussex_dmc-a1,bench_first_beat_latency_max,6
sussex_dmc-a1,bench_sustained_pct,83
sussex_dmc-a1,cell_area_um2,1.47052e+06
sussex_dmc-a1,core_area_um2,4.18874e+06
sussex_dmc-a1,die_area_um2,4.28074e+06
sussex_dmc-a1,excepted_endpoints,17518
sussex_dmc-a1,exceptions,8
sussex_dmc-a1,hold_slack_ns,0.054109
sussex_dmc-a1,max_delays_ns,7.299
sussex_dmc-a1,period_ns,7.299
sussex_dmc-a1,power_mw,55.5696
sussex_dmc-a1,setup_slack_ns,0.792125
sussex_dmc-a1,synth_cells,57746
sussex_dmc-a1,timed_endpoints,102178
sussex_dmc-a1,wire_length_um,6.55343e+06
sussex_dmc-b1,bench_critical_wait_max,16
sussex_dmc-b1,bench_first_beat_latency_max,6
sussex_dmc-b1,bench_sustained_pct,83
sussex_dmc-b1,cell_area_um2,1.47052e+06
sussex_dmc-b1,cells_changed,0
sussex_dmc-b1,core_area_um2,4.18874e+06
sussex_dmc-b1,die_area_um2,4.28074e+06
sussex_dmc-b1,excepted_endpoints,17518
sussex_dmc-b1,exceptions,8
sussex_dmc-b1,hold_slack_ns,0.034109
sussex_dmc-b1,max_delays_ns,7.299
sussex_dmc-b1,period_ns,7.299
sussex_dmc-b1,power_mw,55.5696
sussex_dmc-b1,setup_slack_ns,0.792125
sussex_dmc-b1,synth_cells,57746
sussex_dmc-b1,timed_endpoints,102178
sussex_dmc-b1,wire_length_um,6.55343e+06
sussex_dmc-eco,bench_critical_wait_max,32
sussex_dmc-eco,bench_first_beat_latency_max,6
sussex_dmc-eco,bench_sustained_pct,83
sussex_dmc-eco,cell_area_um2,1.49475e+06
sussex_dmc-eco,core_area_um2,4.18874e+06
sussex_dmc-eco,die_area_um2,4.28074e+06
sussex_dmc-eco,excepted_endpoints,17622
sussex_dmc-eco,exceptions,8
sussex_dmc-eco,hold_slack_ns,0.028872
sussex_dmc-eco,max_delays_ns,7.299
sussex_dmc-eco,period_ns,7.299
sussex_dmc-eco,power_mw,55.687
sussex_dmc-eco,setup_slack_ns,0.812946
sussex_dmc-eco,synth_cells,56636
sussex_dmc-eco,timed_endpoints,103072
sussex_dmc-eco,wire_length_um,6.34162e+06
