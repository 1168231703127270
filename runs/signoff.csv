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
