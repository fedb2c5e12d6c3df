name,figure,value
skarn_mle,bench_eval_cycles,65554
skarn_mle,bench_expand_cycles,65536
skarn_mle,bench_power_from_ns,2773
skarn_mle,bench_power_to_ns,68309
skarn_mle,cell_area_um2,4111.28
skarn_mle,core_area_um2,112908
skarn_mle,die_area_um2,113945
skarn_mle,excepted_endpoints,482
skarn_mle,exceptions,16
skarn_mle,hold_slack_ns,0.005092
skarn_mle,max_delays_ns,1
skarn_mle,period_ns,1
skarn_mle,power_mw,190.379
skarn_mle,setup_slack_ns,0.015987
skarn_mle,synth_cells,21239
skarn_mle,timed_endpoints,27800
skarn_mle,wire_length_um,822387
skarn_mle-eco,bench_eval_cycles,65554
skarn_mle-eco,bench_expand_cycles,65536
skarn_mle-eco,bench_power_from_ns,2773
skarn_mle-eco,bench_power_to_ns,68309
skarn_mle-eco,cell_area_um2,4088.07
skarn_mle-eco,core_area_um2,112908
skarn_mle-eco,die_area_um2,113945
skarn_mle-eco,excepted_endpoints,470
skarn_mle-eco,exceptions,16
skarn_mle-eco,hold_slack_ns,-0.005944
skarn_mle-eco,max_delays_ns,1
skarn_mle-eco,period_ns,1
skarn_mle-eco,power_mw,192.595
skarn_mle-eco,setup_slack_ns,0.008193
skarn_mle-eco,synth_cells,21239
skarn_mle-eco,timed_endpoints,27794
skarn_mle-eco,wire_length_um,812495
skarn_tile,bench_eval_cycles,65554
skarn_tile,bench_expand_cycles,65536
skarn_tile,bench_power_from_ns,2773
skarn_tile,bench_power_to_ns,68309
skarn_tile,cell_area_um2,3372.03
skarn_tile,core_area_um2,6197.08
skarn_tile,die_area_um2,6369.13
skarn_tile,excepted_endpoints,529
skarn_tile,exceptions,11
skarn_tile,hold_slack_ns,0.002183
skarn_tile,max_delays_ns,6
skarn_tile,period_ns,1
skarn_tile,power_mw,13.8968
skarn_tile,setup_slack_ns,0.009572
skarn_tile,synth_cells,20562
skarn_tile,timed_endpoints,12070
skarn_tile,wire_length_um,150915
skarn_tile-r12,bench_eval_cycles,65554
skarn_tile-r12,bench_expand_cycles,65536
skarn_tile-r12,bench_power_from_ns,2773
skarn_tile-r12,bench_power_to_ns,68309
skarn_tile-r12,cell_area_um2,3284.16
skarn_tile-r12,core_area_um2,6197.08
skarn_tile-r12,die_area_um2,6369.13
skarn_tile-r12,excepted_endpoints,538
skarn_tile-r12,exceptions,11
skarn_tile-r12,hold_slack_ns,0.006541
skarn_tile-r12,max_delays_ns,6
skarn_tile-r12,period_ns,1
skarn_tile-r12,power_mw,13.0474
skarn_tile-r12,setup_slack_ns,0.006184
skarn_tile-r12,synth_cells,20162
skarn_tile-r12,timed_endpoints,12062
skarn_tile-r12,wire_length_um,144357
