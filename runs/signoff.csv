name,figure,value
mahlab_chip,bench_full_end_ns,4.79366e+06
mahlab_chip,bench_full_start_ns,2.1481e+06
mahlab_chip,bench_idle_end_ns,2.1307e+06
mahlab_chip,bench_idle_start_ns,1.12943e+06
mahlab_chip,bench_partial_end_ns,6.39043e+06
mahlab_chip,bench_partial_start_ns,6.37886e+06
mahlab_chip,bench_pass_cycles,519
mahlab_chip,bench_solve_cycles,1360
mahlab_chip,bench_solve_hypotheses,1331
mahlab_chip,cell_area_um2,585721
mahlab_chip,core_area_um2,5.40974e+06
mahlab_chip,die_area_um2,9.275e+06
mahlab_chip,excepted_endpoints,7717
mahlab_chip,exceptions,22
mahlab_chip,hold_slack_ns,0.064028
mahlab_chip,max_delays_ns,32.7553
mahlab_chip,period_ns,8.5106
mahlab_chip,power_mw,37.9054
mahlab_chip,setup_slack_ns,0.244935
mahlab_chip,solve_cycles_per_hypothesis,1.02179
mahlab_chip,synth_cells,26982
mahlab_chip,timed_endpoints,48605
mahlab_chip,wire_length_um,3.25213e+06
mahlab_corr,bench_full_end_ns,4.79366e+06
mahlab_corr,bench_full_start_ns,2.1481e+06
mahlab_corr,bench_idle_end_ns,2.1307e+06
mahlab_corr,bench_idle_start_ns,1.12943e+06
mahlab_corr,bench_partial_end_ns,6.39043e+06
mahlab_corr,bench_partial_start_ns,6.37886e+06
mahlab_corr,bench_pass_cycles,519
mahlab_corr,bench_solve_cycles,1360
mahlab_corr,bench_solve_hypotheses,1331
mahlab_corr,cell_area_um2,370323
mahlab_corr,core_area_um2,535030
mahlab_corr,die_area_um2,568996
mahlab_corr,excepted_endpoints,0
mahlab_corr,exceptions,1
mahlab_corr,hold_slack_ns,0.07528
mahlab_corr,period_ns,8.5106
mahlab_corr,power_mw,22.7432
mahlab_corr,setup_slack_ns,1.23776
mahlab_corr,synth_cells,15811
mahlab_corr,timed_endpoints,21494
mahlab_corr,wire_length_um,803856
