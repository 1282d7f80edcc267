name,figure,value
comp_slice,bench_cycles,19178
comp_slice,bench_fill_pixels_per_lane_cycle,1
comp_slice,bench_short_tile_pixels_per_lane_cycle,1
comp_slice,bench_tile_start_to_fill_edges,1
comp_slice,cell_area_um2,7998.63
comp_slice,core_area_um2,24506.6
comp_slice,die_area_um2,25964.6
comp_slice,excepted_endpoints,0
comp_slice,exceptions,1
comp_slice,hold_slack_ns,0.007418
comp_slice,period_ns,0.8417
comp_slice,power_mw,64.4798
comp_slice,setup_slack_ns,0.006814
comp_slice,synth_cells,55306
comp_slice,timed_endpoints,36434
comp_slice,wire_length_um,359271
comp_slice_eco1,bench_cycles,19178
comp_slice_eco1,bench_fill_pixels_per_lane_cycle,1
comp_slice_eco1,bench_short_tile_pixels_per_lane_cycle,1
comp_slice_eco1,bench_tile_start_to_fill_edges,1
comp_slice_eco1,cell_area_um2,7919.84
comp_slice_eco1,core_area_um2,24506.6
comp_slice_eco1,die_area_um2,25964.6
comp_slice_eco1,excepted_endpoints,0
comp_slice_eco1,exceptions,1
comp_slice_eco1,hold_slack_ns,0.007073
comp_slice_eco1,period_ns,0.8417
comp_slice_eco1,power_mw,64.167
comp_slice_eco1,setup_slack_ns,0.006737
comp_slice_eco1,synth_cells,54062
comp_slice_eco1,timed_endpoints,36419
comp_slice_eco1,wire_length_um,374711
