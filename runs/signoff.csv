name,figure,value
vdi_frontend,bench_events_per_cycle,3.9378
vdi_frontend,bench_lane_words_per_cycle,4
vdi_frontend,cell_area_um2,2554.96
vdi_frontend,core_area_um2,7166.36
vdi_frontend,die_area_um2,7383.78
vdi_frontend,excepted_endpoints,0
vdi_frontend,exceptions,2
vdi_frontend,hold_slack_ns,0.012428
vdi_frontend,period_ns,0.943
vdi_frontend,power_mw,35.199
vdi_frontend,setup_slack_ns,0.020083
vdi_frontend,synth_cells,13512
vdi_frontend,timed_endpoints,12590
vdi_frontend,wire_length_um,130670
vdi_slice,bench_events_per_cycle,3.9378
vdi_slice,bench_lane_words_per_cycle,4
vdi_slice,cell_area_um2,4122.15
vdi_slice,core_area_um2,7816.51
vdi_slice,die_area_um2,7991.01
vdi_slice,excepted_endpoints,0
vdi_slice,exceptions,2
vdi_slice,hold_slack_ns,0.014409
vdi_slice,period_ns,0.943
vdi_slice,power_mw,39.2644
vdi_slice,setup_slack_ns,0.022715
vdi_slice,synth_cells,26783
vdi_slice,timed_endpoints,12626
vdi_slice,wire_length_um,176952
vdi_slice_revb,bench_events_per_cycle,3.9377
vdi_slice_revb,bench_lane_words_per_cycle,4
vdi_slice_revb,cell_area_um2,4122.15
vdi_slice_revb,core_area_um2,7816.51
vdi_slice_revb,die_area_um2,7991.01
vdi_slice_revb,excepted_endpoints,0
vdi_slice_revb,exceptions,2
vdi_slice_revb,hold_slack_ns,0.014396
vdi_slice_revb,period_ns,0.943
vdi_slice_revb,power_mw,39.2679
vdi_slice_revb,setup_slack_ns,0.001154
vdi_slice_revb,synth_cells,26803
vdi_slice_revb,timed_endpoints,12632
vdi_slice_revb,wire_length_um,177541
vdi_top,bench_events_per_cycle,3.9378
vdi_top,bench_lane_words_per_cycle,4
vdi_top,cell_area_um2,2457.43
vdi_top,core_area_um2,61022
vdi_top,die_area_um2,62096
vdi_top,excepted_endpoints,328
vdi_top,exceptions,14
vdi_top,hold_slack_ns,0.007452
vdi_top,max_delays_ns,0.943
vdi_top,period_ns,0.943
vdi_top,power_mw,196.265
vdi_top,setup_slack_ns,0.016305
vdi_top,synth_cells,12173
vdi_top,timed_endpoints,10992
vdi_top,wire_length_um,300497
vdi_top_revb,bench_events_per_cycle,3.9377
vdi_top_revb,bench_lane_words_per_cycle,4
vdi_top_revb,cell_area_um2,2457.43
vdi_top_revb,core_area_um2,61022
vdi_top_revb,die_area_um2,62096
vdi_top_revb,excepted_endpoints,328
vdi_top_revb,exceptions,14
vdi_top_revb,hold_slack_ns,0.007452
vdi_top_revb,max_delays_ns,0.943
vdi_top_revb,period_ns,0.943
vdi_top_revb,power_mw,196.279
vdi_top_revb,setup_slack_ns,0.016299
vdi_top_revb,synth_cells,12261
vdi_top_revb,timed_endpoints,10994
vdi_top_revb,wire_length_um,300871
