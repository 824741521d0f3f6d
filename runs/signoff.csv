name,figure,value
vdi_slice,bench_events_per_cycle,3.9378
vdi_slice,bench_lane_words_per_cycle,4
vdi_slice,cell_area_um2,4288.23
vdi_slice,core_area_um2,7816.51
vdi_slice,die_area_um2,7991.01
vdi_slice,excepted_endpoints,0
vdi_slice,exceptions,2
vdi_slice,hold_slack_ns,0.011092
vdi_slice,period_ns,0.943
vdi_slice,power_mw,39.3259
vdi_slice,setup_slack_ns,0.013309
vdi_slice,synth_cells,27916
vdi_slice,timed_endpoints,12622
vdi_slice,wire_length_um,187706
