name,figure,value
levee_rnk,bench_batch_cycles,15777
levee_rnk,bench_mbist_cycles,3837
levee_rnk,cell_area_um2,5469.38
levee_rnk,core_area_um2,32194
levee_rnk,die_area_um2,33794.1
levee_rnk,excepted_endpoints,4556
levee_rnk,exceptions,36
levee_rnk,hold_slack_ns,0.012844
levee_rnk,max_delays_ns,17.2092
levee_rnk,period_ns,0.7092
levee_rnk,power_mw,138.069
levee_rnk,setup_slack_ns,0.012528
levee_rnk,synth_cells,35699
levee_rnk,timed_endpoints,52966
levee_rnk,wire_length_um,425322
levee_rnk_1410,bench_batch_cycles,15777
levee_rnk_1410,bench_mbist_cycles,4584
levee_rnk_1410,cell_area_um2,5797.74
levee_rnk_1410,core_area_um2,32194
levee_rnk_1410,die_area_um2,33794.1
levee_rnk_1410,excepted_endpoints,4944
levee_rnk_1410,exceptions,35
levee_rnk_1410,hold_slack_ns,0.007545
levee_rnk_1410,max_delays_ns,17.2092
levee_rnk_1410,period_ns,0.7092
levee_rnk_1410,power_mw,138.614
levee_rnk_1410,setup_slack_ns,0.003593
levee_rnk_1410,synth_cells,37259
levee_rnk_1410,timed_endpoints,64662
levee_rnk_1410,wire_length_um,433893
levee_rnk_1500,bench_batch_cycles,15777
levee_rnk_1500,bench_mbist_cycles,4078
levee_rnk_1500,cell_area_um2,5676.27
levee_rnk_1500,core_area_um2,32194
levee_rnk_1500,die_area_um2,33794.1
levee_rnk_1500,excepted_endpoints,5104
levee_rnk_1500,exceptions,35
levee_rnk_1500,hold_slack_ns,0.014423
levee_rnk_1500,max_delays_ns,17.1666
levee_rnk_1500,period_ns,0.6666
levee_rnk_1500,power_mw,147.394
levee_rnk_1500,setup_slack_ns,0.002471
levee_rnk_1500,synth_cells,37436
levee_rnk_1500,timed_endpoints,64822
levee_rnk_1500,wire_length_um,440275
levee_rnk_d8,bench_batch_cycles,15773
levee_rnk_d8,bench_mbist_cycles,4584
levee_rnk_d8,cell_area_um2,3544.25
levee_rnk_d8,core_area_um2,21740.3
levee_rnk_d8,die_area_um2,23032.9
levee_rnk_d8,excepted_endpoints,4404
levee_rnk_d8,exceptions,35
levee_rnk_d8,hold_slack_ns,0.003393
levee_rnk_d8,max_delays_ns,17.2092
levee_rnk_d8,period_ns,0.7092
levee_rnk_d8,power_mw,86.7
levee_rnk_d8,setup_slack_ns,0.036687
levee_rnk_d8,synth_cells,23572
levee_rnk_d8,timed_endpoints,42190
levee_rnk_d8,wire_length_um,246378
levee_rnk_eco1,bench_batch_cycles,15777
levee_rnk_eco1,bench_mbist_cycles,3837
levee_rnk_eco1,cell_area_um2,5627.73
levee_rnk_eco1,core_area_um2,32194
levee_rnk_eco1,die_area_um2,33794.1
levee_rnk_eco1,excepted_endpoints,4840
levee_rnk_eco1,exceptions,36
levee_rnk_eco1,hold_slack_ns,0.011889
levee_rnk_eco1,max_delays_ns,17.2092
levee_rnk_eco1,period_ns,0.7092
levee_rnk_eco1,power_mw,138.374
levee_rnk_eco1,setup_slack_ns,0.008804
levee_rnk_eco1,synth_cells,36393
levee_rnk_eco1,timed_endpoints,54426
levee_rnk_eco1,wire_length_um,436426
levee_rnk_eco2,bench_batch_cycles,15777
levee_rnk_eco2,bench_mbist_cycles,4584
levee_rnk_eco2,cell_area_um2,5687.31
levee_rnk_eco2,core_area_um2,32194
levee_rnk_eco2,die_area_um2,33794.1
levee_rnk_eco2,excepted_endpoints,4840
levee_rnk_eco2,exceptions,36
levee_rnk_eco2,hold_slack_ns,0.011893
levee_rnk_eco2,max_delays_ns,17.2092
levee_rnk_eco2,period_ns,0.7092
levee_rnk_eco2,power_mw,138.378
levee_rnk_eco2,setup_slack_ns,0.008748
levee_rnk_eco2,synth_cells,36400
levee_rnk_eco2,timed_endpoints,54426
levee_rnk_eco2,wire_length_um,438412
levee_rnk_spares,bench_batch_cycles,15777
levee_rnk_spares,bench_mbist_cycles,3837
levee_rnk_spares,cell_area_um2,5687.31
levee_rnk_spares,core_area_um2,32194
levee_rnk_spares,die_area_um2,33794.1
levee_rnk_spares,excepted_endpoints,4840
levee_rnk_spares,exceptions,36
levee_rnk_spares,hold_slack_ns,0.011889
levee_rnk_spares,max_delays_ns,17.2092
levee_rnk_spares,period_ns,0.7092
levee_rnk_spares,power_mw,138.378
levee_rnk_spares,setup_slack_ns,0.008804
levee_rnk_spares,synth_cells,36393
levee_rnk_spares,timed_endpoints,54426
levee_rnk_spares,wire_length_um,438396
