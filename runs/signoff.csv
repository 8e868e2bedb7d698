name,figure,value
duitama_agc,bench_clip_cycles,4
duitama_agc,bench_frame_cycles,48
duitama_agc,cell_area_um2,10477.5
duitama_agc,core_area_um2,22245.2
duitama_agc,die_area_um2,22907.5
duitama_agc,excepted_endpoints,344
duitama_agc,exceptions,17
duitama_agc,hold_slack_ns,0.00705
duitama_agc,max_delays_ns,0.889
duitama_agc,period_ns,0.889
duitama_agc,power_mw,83.7595
duitama_agc,setup_slack_ns,0.02878
duitama_agc,synth_cells,62468
duitama_agc,timed_endpoints,44515
duitama_agc,wire_length_um,358951
duitama_agc_1250,bench_clip_cycles,4
duitama_agc_1250,bench_frame_cycles,48
duitama_agc_1250,cell_area_um2,10669.3
duitama_agc_1250,core_area_um2,22245.2
duitama_agc_1250,die_area_um2,22907.5
duitama_agc_1250,excepted_endpoints,344
duitama_agc_1250,exceptions,17
duitama_agc_1250,hold_slack_ns,0.006181
duitama_agc_1250,max_delays_ns,0.8
duitama_agc_1250,period_ns,0.8
duitama_agc_1250,power_mw,93.5457
duitama_agc_1250,setup_slack_ns,0.023981
duitama_agc_1250,synth_cells,64823
duitama_agc_1250,timed_endpoints,44515
duitama_agc_1250,wire_length_um,362256
duitama_agc_gain_limit,bench_clip_cycles,4
duitama_agc_gain_limit,bench_frame_cycles,48
duitama_agc_gain_limit,cell_area_um2,10488.8
duitama_agc_gain_limit,core_area_um2,22245.2
duitama_agc_gain_limit,die_area_um2,22907.5
duitama_agc_gain_limit,excepted_endpoints,344
duitama_agc_gain_limit,exceptions,17
duitama_agc_gain_limit,hold_slack_ns,0.006817
duitama_agc_gain_limit,max_delays_ns,0.889
duitama_agc_gain_limit,period_ns,0.889
duitama_agc_gain_limit,power_mw,83.7597
duitama_agc_gain_limit,setup_slack_ns,0.02878
duitama_agc_gain_limit,synth_cells,62926
duitama_agc_gain_limit,timed_endpoints,44515
duitama_agc_gain_limit,wire_length_um,359426
duitama_agc_gain_strobe,bench_clip_cycles,4
duitama_agc_gain_strobe,bench_frame_cycles,48
duitama_agc_gain_strobe,cell_area_um2,10216.7
duitama_agc_gain_strobe,core_area_um2,22245.2
duitama_agc_gain_strobe,die_area_um2,22907.5
duitama_agc_gain_strobe,excepted_endpoints,344
duitama_agc_gain_strobe,exceptions,17
duitama_agc_gain_strobe,hold_slack_ns,0.004037
duitama_agc_gain_strobe,max_delays_ns,0.889
duitama_agc_gain_strobe,period_ns,0.889
duitama_agc_gain_strobe,power_mw,59.8083
duitama_agc_gain_strobe,setup_slack_ns,0.013785
duitama_agc_gain_strobe,std_cell_power_mw,23.1832
duitama_agc_gain_strobe,synth_cells,58887
duitama_agc_gain_strobe,timed_endpoints,44627
duitama_agc_gain_strobe,wire_length_um,331526
duitama_agc_gated,bench_clip_cycles,4
duitama_agc_gated,bench_frame_cycles,48
duitama_agc_gated,cell_area_um2,10044.8
duitama_agc_gated,core_area_um2,22245.2
duitama_agc_gated,die_area_um2,22907.5
duitama_agc_gated,excepted_endpoints,344
duitama_agc_gated,exceptions,17
duitama_agc_gated,hold_slack_ns,0.003825
duitama_agc_gated,max_delays_ns,0.889
duitama_agc_gated,period_ns,0.889
duitama_agc_gated,power_mw,59.7954
duitama_agc_gated,setup_slack_ns,0.011244
duitama_agc_gated,std_cell_power_mw,23.1686
duitama_agc_gated,synth_cells,59363
duitama_agc_gated,timed_endpoints,44627
duitama_agc_gated,wire_length_um,336134
duitama_agc_lp,bench_clip_cycles,4
duitama_agc_lp,bench_frame_cycles,48
duitama_agc_lp,cell_area_um2,9969.86
duitama_agc_lp,core_area_um2,22245.2
duitama_agc_lp,die_area_um2,22907.5
duitama_agc_lp,excepted_endpoints,344
duitama_agc_lp,exceptions,17
duitama_agc_lp,hold_slack_ns,0.003607
duitama_agc_lp,max_delays_ns,0.889
duitama_agc_lp,period_ns,0.889
duitama_agc_lp,power_mw,81.9201
duitama_agc_lp,setup_slack_ns,0.014978
duitama_agc_lp,std_cell_power_mw,24.0794
duitama_agc_lp,synth_cells,58675
duitama_agc_lp,timed_endpoints,44515
duitama_agc_lp,wire_length_um,338105
duitama_agc_reset_strobe,bench_clip_cycles,4
duitama_agc_reset_strobe,bench_frame_cycles,48
duitama_agc_reset_strobe,cell_area_um2,10216.7
duitama_agc_reset_strobe,core_area_um2,22245.2
duitama_agc_reset_strobe,die_area_um2,22907.5
duitama_agc_reset_strobe,excepted_endpoints,344
duitama_agc_reset_strobe,exceptions,17
duitama_agc_reset_strobe,hold_slack_ns,0.004041
duitama_agc_reset_strobe,max_delays_ns,0.889
duitama_agc_reset_strobe,period_ns,0.889
duitama_agc_reset_strobe,power_mw,59.8084
duitama_agc_reset_strobe,setup_slack_ns,0.013785
duitama_agc_reset_strobe,std_cell_power_mw,23.1832
duitama_agc_reset_strobe,synth_cells,58760
duitama_agc_reset_strobe,timed_endpoints,44627
duitama_agc_reset_strobe,wire_length_um,331595
duitama_agc_spare,bench_clip_cycles,4
duitama_agc_spare,bench_frame_cycles,48
duitama_agc_spare,cell_area_um2,10216.7
duitama_agc_spare,core_area_um2,22245.2
duitama_agc_spare,die_area_um2,22907.5
duitama_agc_spare,excepted_endpoints,344
duitama_agc_spare,exceptions,17
duitama_agc_spare,hold_slack_ns,0.004037
duitama_agc_spare,max_delays_ns,0.889
duitama_agc_spare,period_ns,0.889
duitama_agc_spare,power_mw,59.8083
duitama_agc_spare,setup_slack_ns,0.013785
duitama_agc_spare,std_cell_power_mw,23.1831
duitama_agc_spare,synth_cells,59186
duitama_agc_spare,timed_endpoints,44627
duitama_agc_spare,wire_length_um,331510
duitama_agc_square,bench_clip_cycles,4
duitama_agc_square,bench_frame_cycles,48
duitama_agc_square,cell_area_um2,10312.4
duitama_agc_square,core_area_um2,22229
duitama_agc_square,die_area_um2,22877.8
duitama_agc_square,excepted_endpoints,344
duitama_agc_square,exceptions,17
duitama_agc_square,hold_slack_ns,0.004212
duitama_agc_square,max_delays_ns,0.889
duitama_agc_square,period_ns,0.889
duitama_agc_square,power_mw,59.576
duitama_agc_square,setup_slack_ns,0.013994
duitama_agc_square,std_cell_power_mw,22.9554
duitama_agc_square,synth_cells,58760
duitama_agc_square,timed_endpoints,44627
duitama_agc_square,wire_length_um,309385
