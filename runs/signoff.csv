name,figure,value
lecce_rfe,bench_drain_cycles,15362
lecce_rfe,cell_area_um2,23295.2
lecce_rfe,core_area_um2,96336.5
lecce_rfe,die_area_um2,99060
lecce_rfe,excepted_endpoints,404
lecce_rfe,exceptions,13
lecce_rfe,hold_slack_ns,-0.014085
lecce_rfe,max_delays_ns,9.889
lecce_rfe,period_ns,0.889
lecce_rfe,power_mw,121.662
lecce_rfe,setup_slack_ns,-0.001391
lecce_rfe,synth_cells,147419
lecce_rfe,timed_endpoints,80790
lecce_rfe,wire_length_um,1.43509e+06
