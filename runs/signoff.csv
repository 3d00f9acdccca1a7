name,figure,value
ofe_top,bench_cycles,45666
ofe_top,bench_frame_tx_cycles,16
ofe_top,bench_trigger_latency_cycles,4
ofe_top,cell_area_um2,15824.8
ofe_top,core_area_um2,35149.6
ofe_top,die_area_um2,36886.4
ofe_top,excepted_endpoints,1290
ofe_top,exceptions,15
ofe_top,hold_slack_ns,0.005659
ofe_top,max_delays_ns,1.09118
ofe_top,period_ns,0.941176
ofe_top,power_mw,84.9402
ofe_top,setup_slack_ns,0.004671
ofe_top,synth_cells,85980
ofe_top,timed_endpoints,92609
ofe_top,wire_length_um,1.03697e+06
ofe_top_eco1,bench_cycles,45666
ofe_top_eco1,bench_frame_tx_cycles,16
ofe_top_eco1,bench_kill_tail_tx_cycles,61
ofe_top_eco1,bench_trigger_latency_cycles,4
ofe_top_eco1,cell_area_um2,15888.7
ofe_top_eco1,core_area_um2,35149.6
ofe_top_eco1,die_area_um2,36886.4
ofe_top_eco1,excepted_endpoints,1290
ofe_top_eco1,exceptions,15
ofe_top_eco1,hold_slack_ns,0.005659
ofe_top_eco1,max_delays_ns,1.09118
ofe_top_eco1,period_ns,0.941176
ofe_top_eco1,power_mw,84.98
ofe_top_eco1,setup_slack_ns,0.005155
ofe_top_eco1,synth_cells,86164
ofe_top_eco1,timed_endpoints,92609
ofe_top_eco1,wire_length_um,1.04494e+06
ofe_top_g1062,bench_cycles,45666
ofe_top_g1062,bench_frame_tx_cycles,16
ofe_top_g1062,bench_kill_tail_tx_cycles,61
ofe_top_g1062,bench_trigger_latency_cycles,4
ofe_top_g1062,cell_area_um2,15935
ofe_top_g1062,core_area_um2,35149.6
ofe_top_g1062,die_area_um2,36886.4
ofe_top_g1062,excepted_endpoints,1290
ofe_top_g1062,exceptions,15
ofe_top_g1062,hold_slack_ns,0.009372
ofe_top_g1062,max_delays_ns,1.09118
ofe_top_g1062,period_ns,0.941176
ofe_top_g1062,power_mw,85.9947
ofe_top_g1062,setup_slack_ns,0.032053
ofe_top_g1062,synth_cells,86325
ofe_top_g1062,timed_endpoints,92609
ofe_top_g1062,wire_length_um,1.03497e+06
ofe_top_g1100,bench_cycles,45698
ofe_top_g1100,bench_frame_tx_cycles,16
ofe_top_g1100,bench_kill_tail_tx_cycles,61
ofe_top_g1100,bench_trigger_latency_cycles,4
ofe_top_g1100,cell_area_um2,15935
ofe_top_g1100,core_area_um2,35149.6
ofe_top_g1100,die_area_um2,36886.4
ofe_top_g1100,excepted_endpoints,1290
ofe_top_g1100,exceptions,15
ofe_top_g1100,hold_slack_ns,0.009372
ofe_top_g1100,max_delays_ns,1.05909
ofe_top_g1100,period_ns,0.909091
ofe_top_g1100,power_mw,88.8964
ofe_top_g1100,setup_slack_ns,0.023553
ofe_top_g1100,synth_cells,86325
ofe_top_g1100,timed_endpoints,92609
ofe_top_g1100,wire_length_um,1.03497e+06
ofe_top_r21_g1062,bench_cycles,45666
ofe_top_r21_g1062,bench_frame_tx_cycles,16
ofe_top_r21_g1062,bench_kill_tail_tx_cycles,61
ofe_top_r21_g1062,bench_trigger_latency_cycles,4
ofe_top_r21_g1062,cell_area_um2,16140.6
ofe_top_r21_g1062,core_area_um2,35149.6
ofe_top_r21_g1062,die_area_um2,36886.4
ofe_top_r21_g1062,excepted_endpoints,1290
ofe_top_r21_g1062,exceptions,15
ofe_top_r21_g1062,hold_slack_ns,0.003436
ofe_top_r21_g1062,max_delays_ns,1.09118
ofe_top_r21_g1062,period_ns,0.941176
ofe_top_r21_g1062,power_mw,85.5068
ofe_top_r21_g1062,setup_slack_ns,0.036537
ofe_top_r21_g1062,synth_cells,86325
ofe_top_r21_g1062,timed_endpoints,93301
ofe_top_r21_g1062,wire_length_um,1.0293e+06
ofe_top_r21_g1100,bench_cycles,45698
ofe_top_r21_g1100,bench_frame_tx_cycles,16
ofe_top_r21_g1100,bench_kill_tail_tx_cycles,61
ofe_top_r21_g1100,bench_trigger_latency_cycles,4
ofe_top_r21_g1100,cell_area_um2,16140.6
ofe_top_r21_g1100,core_area_um2,35149.6
ofe_top_r21_g1100,die_area_um2,36886.4
ofe_top_r21_g1100,excepted_endpoints,1290
ofe_top_r21_g1100,exceptions,15
ofe_top_r21_g1100,hold_slack_ns,0.003436
ofe_top_r21_g1100,max_delays_ns,1.05909
ofe_top_r21_g1100,period_ns,0.909091
ofe_top_r21_g1100,power_mw,88.3901
ofe_top_r21_g1100,setup_slack_ns,0.026247
ofe_top_r21_g1100,synth_cells,86325
ofe_top_r21_g1100,timed_endpoints,93301
ofe_top_r21_g1100,wire_length_um,1.0293e+06
ofe_top_r22_g1062,bench_cycles,45644
ofe_top_r22_g1062,bench_frame_tx_cycles,16
ofe_top_r22_g1062,bench_kill_tail_tx_cycles,61
ofe_top_r22_g1062,bench_trigger_latency_cycles,4
ofe_top_r22_g1062,cell_area_um2,16140.6
ofe_top_r22_g1062,core_area_um2,35149.6
ofe_top_r22_g1062,die_area_um2,36886.4
ofe_top_r22_g1062,excepted_endpoints,1290
ofe_top_r22_g1062,exceptions,15
ofe_top_r22_g1062,hold_slack_ns,0.003435
ofe_top_r22_g1062,max_delays_ns,1.09118
ofe_top_r22_g1062,period_ns,0.941176
ofe_top_r22_g1062,power_mw,85.5163
ofe_top_r22_g1062,setup_slack_ns,0.036535
ofe_top_r22_g1062,synth_cells,85999
ofe_top_r22_g1062,timed_endpoints,93301
ofe_top_r22_g1062,wire_length_um,1.02944e+06
ofe_top_r22_g1100,bench_cycles,45620
ofe_top_r22_g1100,bench_frame_tx_cycles,16
ofe_top_r22_g1100,bench_kill_tail_tx_cycles,62
ofe_top_r22_g1100,bench_trigger_latency_cycles,4
ofe_top_r22_g1100,cell_area_um2,16140.6
ofe_top_r22_g1100,core_area_um2,35149.6
ofe_top_r22_g1100,die_area_um2,36886.4
ofe_top_r22_g1100,excepted_endpoints,1290
ofe_top_r22_g1100,exceptions,15
ofe_top_r22_g1100,hold_slack_ns,0.003435
ofe_top_r22_g1100,max_delays_ns,1.05909
ofe_top_r22_g1100,period_ns,0.909091
ofe_top_r22_g1100,power_mw,88.4051
ofe_top_r22_g1100,setup_slack_ns,0.026245
ofe_top_r22_g1100,synth_cells,85999
ofe_top_r22_g1100,timed_endpoints,93301
ofe_top_r22_g1100,wire_length_um,1.02944e+06
ofe_top_r23_g1062,bench_cycles,45644
ofe_top_r23_g1062,bench_frame_tx_cycles,16
ofe_top_r23_g1062,bench_kill_tail_tx_cycles,61
ofe_top_r23_g1062,bench_trigger_latency_cycles,4
ofe_top_r23_g1062,cell_area_um2,16760
ofe_top_r23_g1062,core_area_um2,35149.6
ofe_top_r23_g1062,die_area_um2,36886.4
ofe_top_r23_g1062,excepted_endpoints,1290
ofe_top_r23_g1062,exceptions,15
ofe_top_r23_g1062,hold_slack_ns,0.007047
ofe_top_r23_g1062,max_delays_ns,1.09118
ofe_top_r23_g1062,period_ns,0.941176
ofe_top_r23_g1062,power_mw,87.9999
ofe_top_r23_g1062,setup_slack_ns,0.02058
ofe_top_r23_g1062,synth_cells,87318
ofe_top_r23_g1062,timed_endpoints,95593
ofe_top_r23_g1062,wire_length_um,1.13042e+06
ofe_top_r23_g1100,bench_cycles,45620
ofe_top_r23_g1100,bench_frame_tx_cycles,16
ofe_top_r23_g1100,bench_kill_tail_tx_cycles,62
ofe_top_r23_g1100,bench_trigger_latency_cycles,4
ofe_top_r23_g1100,cell_area_um2,16760
ofe_top_r23_g1100,core_area_um2,35149.6
ofe_top_r23_g1100,die_area_um2,36886.4
ofe_top_r23_g1100,excepted_endpoints,1290
ofe_top_r23_g1100,exceptions,15
ofe_top_r23_g1100,hold_slack_ns,0.007047
ofe_top_r23_g1100,max_delays_ns,1.05909
ofe_top_r23_g1100,period_ns,0.909091
ofe_top_r23_g1100,power_mw,90.973
ofe_top_r23_g1100,setup_slack_ns,0.01029
ofe_top_r23_g1100,synth_cells,87318
ofe_top_r23_g1100,timed_endpoints,95593
ofe_top_r23_g1100,wire_length_um,1.13042e+06
ofe_top_r24_g1062,bench_cycles,45644
ofe_top_r24_g1062,bench_frame_tx_cycles,16
ofe_top_r24_g1062,bench_kill_tail_tx_cycles,61
ofe_top_r24_g1062,bench_trigger_latency_cycles,4
ofe_top_r24_g1062,cell_area_um2,16480.3
ofe_top_r24_g1062,core_area_um2,35149.6
ofe_top_r24_g1062,die_area_um2,36886.4
ofe_top_r24_g1062,excepted_endpoints,1290
ofe_top_r24_g1062,exceptions,15
ofe_top_r24_g1062,hold_slack_ns,0.009323
ofe_top_r24_g1062,max_delays_ns,1.09118
ofe_top_r24_g1062,period_ns,0.941176
ofe_top_r24_g1062,power_mw,86.149
ofe_top_r24_g1062,setup_slack_ns,0.012623
ofe_top_r24_g1062,synth_cells,87427
ofe_top_r24_g1062,timed_endpoints,95617
ofe_top_r24_g1062,wire_length_um,1.08875e+06
ofe_top_r24_g1100,bench_cycles,45620
ofe_top_r24_g1100,bench_frame_tx_cycles,16
ofe_top_r24_g1100,bench_kill_tail_tx_cycles,62
ofe_top_r24_g1100,bench_trigger_latency_cycles,4
ofe_top_r24_g1100,cell_area_um2,16480.3
ofe_top_r24_g1100,core_area_um2,35149.6
ofe_top_r24_g1100,die_area_um2,36886.4
ofe_top_r24_g1100,excepted_endpoints,1290
ofe_top_r24_g1100,exceptions,15
ofe_top_r24_g1100,hold_slack_ns,0.009323
ofe_top_r24_g1100,max_delays_ns,1.05909
ofe_top_r24_g1100,period_ns,0.909091
ofe_top_r24_g1100,power_mw,89.0579
ofe_top_r24_g1100,setup_slack_ns,0.002333
ofe_top_r24_g1100,synth_cells,87427
ofe_top_r24_g1100,timed_endpoints,95617
ofe_top_r24_g1100,wire_length_um,1.08875e+06
