name,figure,value
das_lane,bench_gate_interval_cycles,8
das_lane,bench_latency_cycles,34
das_lane,cell_area_um2,278614
das_lane,core_area_um2,1.14373e+06
das_lane,die_area_um2,1.18104e+06
das_lane,excepted_endpoints,0
das_lane,exceptions,4
das_lane,hold_slack_ns,0.109887
das_lane,period_ns,8.695
das_lane,power_mw,16.4193
das_lane,setup_slack_ns,0.548711
das_lane,synth_cells,15809
das_lane,timed_endpoints,6688
das_lane,wire_length_um,953778
