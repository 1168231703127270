name,figure,value
pandanus_rpi,bench_cycles,6901
pandanus_rpi,bench_replay_mcps,250
pandanus_rpi,cell_area_um2,8660.59
pandanus_rpi,core_area_um2,45722.9
pandanus_rpi,die_area_um2,47701.1
pandanus_rpi,excepted_endpoints,1008
pandanus_rpi,exceptions,22
pandanus_rpi,hold_slack_ns,0.005575
pandanus_rpi,max_delays_ns,12.9375
pandanus_rpi,period_ns,0.9375
pandanus_rpi,power_mw,140.709
pandanus_rpi,setup_slack_ns,0.033867
pandanus_rpi,synth_cells,43895
pandanus_rpi,timed_endpoints,51965
pandanus_rpi,wire_length_um,666446
pandanus_rpi_1200,bench_cycles,7800
pandanus_rpi_1200,bench_replay_mcps,250
pandanus_rpi_1200,cell_area_um2,9108.59
pandanus_rpi_1200,core_area_um2,45722.9
pandanus_rpi_1200,die_area_um2,47701.1
pandanus_rpi_1200,excepted_endpoints,1070
pandanus_rpi_1200,exceptions,22
pandanus_rpi_1200,hold_slack_ns,0.008078
pandanus_rpi_1200,max_delays_ns,12.8333
pandanus_rpi_1200,period_ns,0.8333
pandanus_rpi_1200,power_mw,149.478
pandanus_rpi_1200,setup_slack_ns,0.048149
pandanus_rpi_1200,synth_cells,46034
pandanus_rpi_1200,timed_endpoints,54473
pandanus_rpi_1200,wire_length_um,708816
pandanus_rpi_1200_eco1,bench_cycles,7800
pandanus_rpi_1200_eco1,bench_replay_mcps,250
pandanus_rpi_1200_eco1,cell_area_um2,9155.16
pandanus_rpi_1200_eco1,core_area_um2,45722.9
pandanus_rpi_1200_eco1,die_area_um2,47701.1
pandanus_rpi_1200_eco1,excepted_endpoints,1070
pandanus_rpi_1200_eco1,exceptions,22
pandanus_rpi_1200_eco1,hold_slack_ns,0.009744
pandanus_rpi_1200_eco1,max_delays_ns,12.8333
pandanus_rpi_1200_eco1,period_ns,0.8333
pandanus_rpi_1200_eco1,power_mw,150.239
pandanus_rpi_1200_eco1,setup_slack_ns,0.02752
pandanus_rpi_1200_eco1,synth_cells,47190
pandanus_rpi_1200_eco1,timed_endpoints,54641
pandanus_rpi_1200_eco1,wire_length_um,698122
pandanus_rpi_1200_eco2,bench_cycles,7800
pandanus_rpi_1200_eco2,bench_replay_mcps,250
pandanus_rpi_1200_eco2,cell_area_um2,9252.19
pandanus_rpi_1200_eco2,core_area_um2,45722.9
pandanus_rpi_1200_eco2,die_area_um2,47701.1
pandanus_rpi_1200_eco2,excepted_endpoints,1070
pandanus_rpi_1200_eco2,exceptions,22
pandanus_rpi_1200_eco2,hold_slack_ns,0.004423
pandanus_rpi_1200_eco2,max_delays_ns,12.8333
pandanus_rpi_1200_eco2,period_ns,0.8333
pandanus_rpi_1200_eco2,power_mw,150.003
pandanus_rpi_1200_eco2,setup_slack_ns,0.038815
pandanus_rpi_1200_eco2,synth_cells,45535
pandanus_rpi_1200_eco2,timed_endpoints,54745
pandanus_rpi_1200_eco2,wire_length_um,723547
pandanus_rpi_eco1,bench_cycles,6933
pandanus_rpi_eco1,bench_replay_mcps,250
pandanus_rpi_eco1,cell_area_um2,8743.35
pandanus_rpi_eco1,core_area_um2,45722.9
pandanus_rpi_eco1,die_area_um2,47701.1
pandanus_rpi_eco1,excepted_endpoints,1072
pandanus_rpi_eco1,exceptions,22
pandanus_rpi_eco1,hold_slack_ns,0.005242
pandanus_rpi_eco1,max_delays_ns,12.9375
pandanus_rpi_eco1,period_ns,0.9375
pandanus_rpi_eco1,power_mw,140.493
pandanus_rpi_eco1,setup_slack_ns,0.033623
pandanus_rpi_eco1,synth_cells,43255
pandanus_rpi_eco1,timed_endpoints,52357
pandanus_rpi_eco1,wire_length_um,681101
pandanus_rpi_eco2,bench_cycles,7051
pandanus_rpi_eco2,bench_replay_mcps,250
pandanus_rpi_eco2,cell_area_um2,8897.77
pandanus_rpi_eco2,core_area_um2,45722.9
pandanus_rpi_eco2,die_area_um2,47701.1
pandanus_rpi_eco2,excepted_endpoints,1070
pandanus_rpi_eco2,exceptions,22
pandanus_rpi_eco2,hold_slack_ns,0.005392
pandanus_rpi_eco2,max_delays_ns,12.9375
pandanus_rpi_eco2,period_ns,0.9375
pandanus_rpi_eco2,power_mw,139.376
pandanus_rpi_eco2,setup_slack_ns,0.033807
pandanus_rpi_eco2,synth_cells,43210
pandanus_rpi_eco2,timed_endpoints,52373
pandanus_rpi_eco2,wire_length_um,683096
pandanus_rpi_eco3,bench_cycles,7051
pandanus_rpi_eco3,bench_replay_mcps,250
pandanus_rpi_eco3,cell_area_um2,8812.44
pandanus_rpi_eco3,core_area_um2,45722.9
pandanus_rpi_eco3,die_area_um2,47701.1
pandanus_rpi_eco3,excepted_endpoints,1070
pandanus_rpi_eco3,exceptions,22
pandanus_rpi_eco3,hold_slack_ns,0.006464
pandanus_rpi_eco3,max_delays_ns,12.9375
pandanus_rpi_eco3,period_ns,0.9375
pandanus_rpi_eco3,power_mw,139.12
pandanus_rpi_eco3,setup_slack_ns,0.027292
pandanus_rpi_eco3,synth_cells,44218
pandanus_rpi_eco3,timed_endpoints,52537
pandanus_rpi_eco3,wire_length_um,674955
pandanus_rpi_eco4,bench_cycles,7051
pandanus_rpi_eco4,bench_replay_mcps,250
pandanus_rpi_eco4,cell_area_um2,8879.5
pandanus_rpi_eco4,core_area_um2,45722.9
pandanus_rpi_eco4,die_area_um2,47701.1
pandanus_rpi_eco4,excepted_endpoints,1070
pandanus_rpi_eco4,exceptions,22
pandanus_rpi_eco4,hold_slack_ns,0.006817
pandanus_rpi_eco4,max_delays_ns,12.9375
pandanus_rpi_eco4,period_ns,0.9375
pandanus_rpi_eco4,power_mw,139.61
pandanus_rpi_eco4,setup_slack_ns,0.021806
pandanus_rpi_eco4,synth_cells,44106
pandanus_rpi_eco4,timed_endpoints,52641
pandanus_rpi_eco4,wire_length_um,671921
pandanus_rpi_spares,bench_cycles,6933
pandanus_rpi_spares,bench_replay_mcps,250
pandanus_rpi_spares,cell_area_um2,8897.77
pandanus_rpi_spares,core_area_um2,45722.9
pandanus_rpi_spares,die_area_um2,47701.1
pandanus_rpi_spares,excepted_endpoints,1072
pandanus_rpi_spares,exceptions,22
pandanus_rpi_spares,hold_slack_ns,0.005354
pandanus_rpi_spares,max_delays_ns,12.9375
pandanus_rpi_spares,period_ns,0.9375
pandanus_rpi_spares,power_mw,140.758
pandanus_rpi_spares,setup_slack_ns,0.033158
pandanus_rpi_spares,synth_cells,43255
pandanus_rpi_spares,timed_endpoints,52357
pandanus_rpi_spares,wire_length_um,682563
