name,figure,value
kvc_slice,bench_cycles,7021
kvc_slice,bench_hit_latency_cycles,10
kvc_slice,bench_lookups_mps,900.1
kvc_slice,cell_area_um2,3746.72
kvc_slice,core_area_um2,14689.5
kvc_slice,die_area_um2,15227.6
kvc_slice,excepted_endpoints,0
kvc_slice,exceptions,2
kvc_slice,hold_slack_ns,0.006331
kvc_slice,period_ns,1.111
kvc_slice,power_mw,48.5543
kvc_slice,setup_slack_ns,0.043799
kvc_slice,synth_cells,15078
kvc_slice,timed_endpoints,26112
kvc_slice,wire_length_um,208687
kvc_slice_revb,bench_cycles,7021
kvc_slice_revb,bench_hit_latency_cycles,10
kvc_slice_revb,bench_lookups_mps,900.1
kvc_slice_revb,cell_area_um2,3795.04
kvc_slice_revb,core_area_um2,14689.5
kvc_slice_revb,die_area_um2,15227.6
kvc_slice_revb,eco_moved_pct,0.0368834
kvc_slice_revb,excepted_endpoints,0
kvc_slice_revb,exceptions,2
kvc_slice_revb,hold_slack_ns,0.002158
kvc_slice_revb,period_ns,1.111
kvc_slice_revb,power_mw,48.5896
kvc_slice_revb,setup_slack_ns,0.032006
kvc_slice_revb,synth_cells,15078
kvc_slice_revb,timed_endpoints,26112
kvc_slice_revb,wire_length_um,209376
kvc_top,bench_cycles,7021
kvc_top,bench_hit_latency_cycles,10
kvc_top,bench_lookups_mps,900.1
kvc_top,cell_area_um2,8540.93
kvc_top,core_area_um2,81679.2
kvc_top,die_area_um2,82920.8
kvc_top,excepted_endpoints,0
kvc_top,exceptions,2
kvc_top,hold_slack_ns,0.002399
kvc_top,period_ns,1.111
kvc_top,power_mw,271.337
kvc_top,setup_slack_ns,0.001762
kvc_top,synth_cells,39712
kvc_top,timed_endpoints,51982
kvc_top,wire_length_um,579738
