name,figure,value
evenlode_rvd,bench_preview_pixels_per_cycle,3.959
evenlode_rvd,cell_area_um2,20468.3
evenlode_rvd,core_area_um2,70192.6
evenlode_rvd,die_area_um2,72563.6
evenlode_rvd,die_aspect,1.58687
evenlode_rvd,excepted_endpoints,4508
evenlode_rvd,exceptions,18
evenlode_rvd,hold_slack_ns,0.007373
evenlode_rvd,max_delays_ns,10.952
evenlode_rvd,period_ns,0.952
evenlode_rvd,power_mw,141.821
evenlode_rvd,setup_slack_ns,0.017587
evenlode_rvd,synth_cells,102967
evenlode_rvd,timed_endpoints,120726
evenlode_rvd,wire_length_um,1.01771e+06
