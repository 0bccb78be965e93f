name,figure,value
nufenen_chip,bench_copy_close_positions,24
nufenen_chip,bench_cycles,119878
nufenen_chip,bench_duty_latency_cycles,42
nufenen_chip,bench_peak_from_ns,180229
nufenen_chip,bench_peak_to_ns,1.02017e+06
nufenen_chip,bench_pwm_period_cycles,2350
nufenen_chip,bench_solve_cycles,828
nufenen_chip,bench_waited_solve_cycles,1477
nufenen_chip,cell_area_um2,692326
nufenen_chip,core_area_um2,2.28626e+06
nufenen_chip,die_area_um2,5.6265e+06
nufenen_chip,excepted_endpoints,4124
nufenen_chip,exceptions,19
nufenen_chip,hold_slack_ns,0.081055
nufenen_chip,max_delays_ns,8.5
nufenen_chip,multicycles,10
nufenen_chip,period_ns,8.5106
nufenen_chip,power_mw,15.813
nufenen_chip,setup_slack_ns,0.21572
nufenen_chip,synth_cells,33886
nufenen_chip,timed_endpoints,51909
nufenen_chip,wire_length_um,3.15558e+06
