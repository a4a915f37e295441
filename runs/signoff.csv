name,figure,value
feed_arbiter,bench_ingress_gbps,49.997
feed_arbiter,bench_lost_packets,0
feed_arbiter,bench_passthrough_latency_ns,17.672
feed_arbiter,bench_rebuild_latency_ns,27.112
feed_arbiter,cell_area_um2,11459.2
feed_arbiter,core_area_um2,37635.1
feed_arbiter,die_area_um2,39366
feed_arbiter,excepted_endpoints,2696
feed_arbiter,exceptions,41
feed_arbiter,hold_slack_ns,0.004177
feed_arbiter,max_delays_ns,1.853
feed_arbiter,period_ns,0.853
feed_arbiter,power_mw,153.925
feed_arbiter,setup_slack_ns,0.003687
feed_arbiter,synth_cells,81025
feed_arbiter,timed_endpoints,70197
feed_arbiter,wire_length_um,553736
feed_arbiter_dropped_once,bench_ingress_gbps,49.997
feed_arbiter_dropped_once,bench_lost_packets,0
feed_arbiter_dropped_once,bench_passthrough_latency_ns,16.592
feed_arbiter_dropped_once,bench_rebuild_latency_ns,27.112
feed_arbiter_dropped_once,cell_area_um2,11516.7
feed_arbiter_dropped_once,core_area_um2,37635.1
feed_arbiter_dropped_once,die_area_um2,39366
feed_arbiter_dropped_once,excepted_endpoints,2696
feed_arbiter_dropped_once,exceptions,41
feed_arbiter_dropped_once,hold_slack_ns,0.003275
feed_arbiter_dropped_once,max_delays_ns,1.853
feed_arbiter_dropped_once,period_ns,0.853
feed_arbiter_dropped_once,power_mw,152.574
feed_arbiter_dropped_once,setup_slack_ns,0.019503
feed_arbiter_dropped_once,synth_cells,79389
feed_arbiter_dropped_once,timed_endpoints,67923
feed_arbiter_dropped_once,wire_length_um,554402
feed_arbiter_fiber_late,bench_ingress_gbps,49.997
feed_arbiter_fiber_late,bench_lost_packets,0
feed_arbiter_fiber_late,bench_passthrough_latency_ns,16.592
feed_arbiter_fiber_late,bench_rebuild_latency_ns,27.112
feed_arbiter_fiber_late,cell_area_um2,10919.4
feed_arbiter_fiber_late,core_area_um2,37635.1
feed_arbiter_fiber_late,die_area_um2,39366
feed_arbiter_fiber_late,excepted_endpoints,2696
feed_arbiter_fiber_late,exceptions,41
feed_arbiter_fiber_late,hold_slack_ns,0.003192
feed_arbiter_fiber_late,max_delays_ns,1.853
feed_arbiter_fiber_late,period_ns,0.853
feed_arbiter_fiber_late,power_mw,151.788
feed_arbiter_fiber_late,setup_slack_ns,0.01992
feed_arbiter_fiber_late,synth_cells,74599
feed_arbiter_fiber_late,timed_endpoints,67521
feed_arbiter_fiber_late,wire_length_um,540336
