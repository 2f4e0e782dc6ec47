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
