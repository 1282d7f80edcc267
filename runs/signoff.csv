name,figure,value
comp_slice,bench_cycles,15590
comp_slice,bench_fill_pixels_per_lane_cycle,1
comp_slice,cell_area_um2,7828.95
comp_slice,core_area_um2,24506.6
comp_slice,die_area_um2,25964.6
comp_slice,excepted_endpoints,0
comp_slice,exceptions,1
comp_slice,hold_slack_ns,0.007437
comp_slice,period_ns,0.8417
comp_slice,power_mw,66.0998
comp_slice,setup_slack_ns,0.007807
comp_slice,synth_cells,54508
comp_slice,timed_endpoints,36419
comp_slice,wire_length_um,353354
