name,figure,value
cottonwood,bench_cycles,336025
cottonwood,bench_idle_end_ns,69420.3
cottonwood,bench_idle_start_ns,49420.3
cottonwood,bench_load_end_ns,46420.3
cottonwood,bench_load_start_ns,213.71
cottonwood,bench_pixel_rate_mps,50
cottonwood,bench_shift_end_ns,88148.9
cottonwood,bench_shift_start_ns,63968.9
cottonwood,bench_workload_end_ns,2.45781e+06
cottonwood,bench_workload_start_ns,213.71
cottonwood,cell_area_um2,708610
cottonwood,core_area_um2,2.7116e+06
cottonwood,die_area_um2,6.18517e+06
cottonwood,excepted_endpoints,6540
cottonwood,exceptions,27
cottonwood,hold_slack_ns,0.078023
cottonwood,max_delays_ns,8.333
cottonwood,multicycles,1
cottonwood,period_ns,8.333
cottonwood,power_mw,38.6619
cottonwood,setup_slack_ns,0.267184
cottonwood,synth_cells,21905
cottonwood,timed_endpoints,36566
cottonwood,wire_length_um,1.81277e+06
