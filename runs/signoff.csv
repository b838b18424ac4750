name,figure,value
das_lane,bench_gate_interval_cycles,8
das_lane,bench_latency_cycles,34
das_lane,cell_area_um2,278886
das_lane,core_area_um2,1.14373e+06
das_lane,die_area_um2,1.18104e+06
das_lane,excepted_endpoints,0
das_lane,exceptions,4
das_lane,hold_slack_ns,0.112497
das_lane,period_ns,8.695
das_lane,power_mw,16.4133
das_lane,setup_slack_ns,0.517219
das_lane,synth_cells,15809
das_lane,timed_endpoints,6688
das_lane,wire_length_um,954057
orbit_das,bench_dropped_samples,0
orbit_das,bench_gates_per_pulse,4096
orbit_das,bench_pulse_rate_hz,12001
orbit_das,cell_area_um2,452500
orbit_das,core_area_um2,7.69771e+06
orbit_das,die_area_um2,1.23443e+07
orbit_das,excepted_endpoints,800
orbit_das,exceptions,20
orbit_das,hold_slack_ns,0.077578
orbit_das,max_delays_ns,8
orbit_das,multicycles,3
orbit_das,period_ns,8.695
orbit_das,power_mw,124.458
orbit_das,setup_slack_ns,0.042592
orbit_das,synth_cells,13115
orbit_das,timed_endpoints,17421
orbit_das,wire_length_um,1.4453e+06
orbit_das_eco1,bench_dropped_samples,0
orbit_das_eco1,bench_gates_per_pulse,4096
orbit_das_eco1,bench_pulse_rate_hz,12001
orbit_das_eco1,cell_area_um2,456543
orbit_das_eco1,core_area_um2,7.69771e+06
orbit_das_eco1,die_area_um2,1.23443e+07
orbit_das_eco1,excepted_endpoints,800
orbit_das_eco1,exceptions,20
orbit_das_eco1,hold_slack_ns,0.09779
orbit_das_eco1,max_delays_ns,8
orbit_das_eco1,multicycles,3
orbit_das_eco1,period_ns,8.695
orbit_das_eco1,power_mw,124.577
orbit_das_eco1,setup_slack_ns,0.033683
orbit_das_eco1,synth_cells,13166
orbit_das_eco1,timed_endpoints,17427
orbit_das_eco1,wire_length_um,1.49737e+06
orbit_das_eco2,bench_dropped_samples,0
orbit_das_eco2,bench_gates_per_pulse,4096
orbit_das_eco2,bench_pulse_rate_hz,12001
orbit_das_eco2,cell_area_um2,458265
orbit_das_eco2,core_area_um2,7.69771e+06
orbit_das_eco2,die_area_um2,1.23443e+07
orbit_das_eco2,excepted_endpoints,802
orbit_das_eco2,exceptions,20
orbit_das_eco2,hold_slack_ns,0.080587
orbit_das_eco2,max_delays_ns,8
orbit_das_eco2,multicycles,3
orbit_das_eco2,period_ns,8.695
orbit_das_eco2,power_mw,124.599
orbit_das_eco2,setup_slack_ns,0.037845
orbit_das_eco2,synth_cells,13195
orbit_das_eco2,timed_endpoints,17437
orbit_das_eco2,wire_length_um,1.5131e+06
