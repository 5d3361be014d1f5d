name,figure,value
selenga_cfe,bench_cycles,6939
selenga_cfe,bench_results_first_ns,21040
selenga_cfe,bench_results_last_ns,64550
selenga_cfe,bench_results_per_cycle,1
selenga_cfe,cell_area_um2,787791
selenga_cfe,core_area_um2,3.7916e+06
selenga_cfe,die_area_um2,3.87545e+06
selenga_cfe,excepted_endpoints,5612
selenga_cfe,exceptions,24
selenga_cfe,hold_slack_ns,0.057594
selenga_cfe,max_delays_ns,10
selenga_cfe,period_ns,10
selenga_cfe,power_mw,58.8393
selenga_cfe,setup_slack_ns,0.387926
selenga_cfe,synth_cells,41794
selenga_cfe,timed_endpoints,33004
selenga_cfe,wire_length_um,3.04234e+06
selenga_cfe_compact,bench_cycles,6939
selenga_cfe_compact,bench_results_first_ns,21040
selenga_cfe_compact,bench_results_last_ns,64550
selenga_cfe_compact,bench_results_per_cycle,1
selenga_cfe_compact,cell_area_um2,738448
selenga_cfe_compact,core_area_um2,3.30816e+06
selenga_cfe_compact,die_area_um2,3.38651e+06
selenga_cfe_compact,excepted_endpoints,5612
selenga_cfe_compact,exceptions,24
selenga_cfe_compact,hold_slack_ns,0.105695
selenga_cfe_compact,max_delays_ns,10
selenga_cfe_compact,period_ns,10
selenga_cfe_compact,power_mw,51.9939
selenga_cfe_compact,setup_slack_ns,0.635813
selenga_cfe_compact,synth_cells,41794
selenga_cfe_compact,timed_endpoints,32030
selenga_cfe_compact,wire_length_um,2.77925e+06
selenga_cfe_eco1,bench_cycles,6939
selenga_cfe_eco1,bench_results_first_ns,21040
selenga_cfe_eco1,bench_results_last_ns,64550
selenga_cfe_eco1,bench_results_per_cycle,1
selenga_cfe_eco1,cell_area_um2,787791
selenga_cfe_eco1,core_area_um2,3.7916e+06
selenga_cfe_eco1,die_area_um2,3.87545e+06
selenga_cfe_eco1,excepted_endpoints,5612
selenga_cfe_eco1,exceptions,24
selenga_cfe_eco1,hold_slack_ns,0.057594
selenga_cfe_eco1,max_delays_ns,10
selenga_cfe_eco1,period_ns,10
selenga_cfe_eco1,power_mw,58.8393
selenga_cfe_eco1,setup_slack_ns,0.387926
selenga_cfe_eco1,synth_cells,41794
selenga_cfe_eco1,timed_endpoints,33004
selenga_cfe_eco1,wire_length_um,3.04234e+06
selenga_cfe_fix1,bench_cycles,6939
selenga_cfe_fix1,bench_results_first_ns,21040
selenga_cfe_fix1,bench_results_last_ns,64550
selenga_cfe_fix1,bench_results_per_cycle,1
selenga_cfe_fix1,cell_area_um2,763064
selenga_cfe_fix1,core_area_um2,3.7916e+06
selenga_cfe_fix1,die_area_um2,3.87545e+06
selenga_cfe_fix1,excepted_endpoints,5650
selenga_cfe_fix1,exceptions,24
selenga_cfe_fix1,hold_slack_ns,0.053967
selenga_cfe_fix1,max_delays_ns,10
selenga_cfe_fix1,period_ns,10
selenga_cfe_fix1,power_mw,53.9843
selenga_cfe_fix1,setup_slack_ns,0.289927
selenga_cfe_fix1,synth_cells,41940
selenga_cfe_fix1,timed_endpoints,32078
selenga_cfe_fix1,wire_length_um,2.94361e+06
selenga_cfe_pair-1.1,bench_cycles,8539
selenga_cfe_pair-1.1,cell_area_um2,7301.15
selenga_cfe_pair-1.1,core_area_um2,8.04853e+06
selenga_cfe_pair-1.1,die_area_um2,8.08384e+06
selenga_cfe_pair-1.1,excepted_endpoints,16
selenga_cfe_pair-1.1,exceptions,8
selenga_cfe_pair-1.1,hold_slack_ns,-1.83332
selenga_cfe_pair-1.1,max_delays_ns,10
selenga_cfe_pair-1.1,period_ns,10
selenga_cfe_pair-1.1,power_mw,117.908
selenga_cfe_pair-1.1,setup_slack_ns,1.00971
selenga_cfe_pair-1.1,synth_cells,350
selenga_cfe_pair-1.1,timed_endpoints,1450
selenga_cfe_pair-1.1,wire_length_um,46229.6
selenga_cfe_pair-1.2,bench_cycles,8539
selenga_cfe_pair-1.2,cell_area_um2,7301.15
selenga_cfe_pair-1.2,core_area_um2,8.04853e+06
selenga_cfe_pair-1.2,die_area_um2,8.08384e+06
selenga_cfe_pair-1.2,excepted_endpoints,16
selenga_cfe_pair-1.2,exceptions,8
selenga_cfe_pair-1.2,hold_slack_ns,-1.28387
selenga_cfe_pair-1.2,max_delays_ns,10
selenga_cfe_pair-1.2,period_ns,10
selenga_cfe_pair-1.2,power_mw,107.206
selenga_cfe_pair-1.2,setup_slack_ns,1.22082
selenga_cfe_pair-1.2,synth_cells,350
selenga_cfe_pair-1.2,timed_endpoints,1450
selenga_cfe_pair-1.2,wire_length_um,46229.6
selenga_cfe_pair-1.4,bench_cycles,8539
selenga_cfe_pair-1.4,cell_area_um2,7301.15
selenga_cfe_pair-1.4,core_area_um2,8.04853e+06
selenga_cfe_pair-1.4,die_area_um2,8.08384e+06
selenga_cfe_pair-1.4,excepted_endpoints,16
selenga_cfe_pair-1.4,exceptions,8
selenga_cfe_pair-1.4,hold_slack_ns,-1.60151
selenga_cfe_pair-1.4,max_delays_ns,10
selenga_cfe_pair-1.4,period_ns,10
selenga_cfe_pair-1.4,power_mw,108.193
selenga_cfe_pair-1.4,setup_slack_ns,1.01077
selenga_cfe_pair-1.4,synth_cells,350
selenga_cfe_pair-1.4,timed_endpoints,1450
selenga_cfe_pair-1.4,wire_length_um,46229.6
selenga_cfe_pair-compact,bench_cycles,8539
selenga_cfe_pair-compact,cell_area_um2,7301.15
selenga_cfe_pair-compact,core_area_um2,7.05122e+06
selenga_cfe_pair-compact,die_area_um2,7.08428e+06
selenga_cfe_pair-compact,excepted_endpoints,16
selenga_cfe_pair-compact,exceptions,8
selenga_cfe_pair-compact,hold_slack_ns,-1.36838
selenga_cfe_pair-compact,max_delays_ns,10
selenga_cfe_pair-compact,period_ns,10
selenga_cfe_pair-compact,power_mw,104.22
selenga_cfe_pair-compact,setup_slack_ns,1.47584
selenga_cfe_pair-compact,synth_cells,350
selenga_cfe_pair-compact,timed_endpoints,1450
selenga_cfe_pair-compact,wire_length_um,45586.1
selenga_cfe_power1,bench_cycles,6939
selenga_cfe_power1,bench_results_first_ns,21040
selenga_cfe_power1,bench_results_last_ns,64550
selenga_cfe_power1,bench_results_per_cycle,1
selenga_cfe_power1,cell_area_um2,757996
selenga_cfe_power1,core_area_um2,3.7916e+06
selenga_cfe_power1,die_area_um2,3.87545e+06
selenga_cfe_power1,excepted_endpoints,5612
selenga_cfe_power1,exceptions,24
selenga_cfe_power1,hold_slack_ns,0.1103
selenga_cfe_power1,max_delays_ns,10
selenga_cfe_power1,period_ns,10
selenga_cfe_power1,power_mw,53.4871
selenga_cfe_power1,setup_slack_ns,0.567632
selenga_cfe_power1,synth_cells,41794
selenga_cfe_power1,timed_endpoints,31978
selenga_cfe_power1,wire_length_um,2.96949e+06
