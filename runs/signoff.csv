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
evenlode_rvd_1150,bench_preview_pixels_per_cycle,3.959
evenlode_rvd_1150,cell_area_um2,20464.8
evenlode_rvd_1150,core_area_um2,70192.6
evenlode_rvd_1150,die_area_um2,72563.6
evenlode_rvd_1150,die_aspect,1.58687
evenlode_rvd_1150,excepted_endpoints,4516
evenlode_rvd_1150,exceptions,18
evenlode_rvd_1150,hold_slack_ns,0.008169
evenlode_rvd_1150,max_delays_ns,10.869
evenlode_rvd_1150,period_ns,0.869
evenlode_rvd_1150,power_mw,153.922
evenlode_rvd_1150,setup_slack_ns,0.021215
evenlode_rvd_1150,synth_cells,103748
evenlode_rvd_1150,timed_endpoints,120746
evenlode_rvd_1150,wire_length_um,988959
evenlode_rvd_eco1,bench_preview_pixels_per_cycle,3.959
evenlode_rvd_eco1,cell_area_um2,20470.5
evenlode_rvd_eco1,core_area_um2,70192.6
evenlode_rvd_eco1,die_area_um2,72563.6
evenlode_rvd_eco1,die_aspect,1.58687
evenlode_rvd_eco1,excepted_endpoints,4516
evenlode_rvd_eco1,exceptions,18
evenlode_rvd_eco1,hold_slack_ns,0.007373
evenlode_rvd_eco1,max_delays_ns,10.952
evenlode_rvd_eco1,period_ns,0.952
evenlode_rvd_eco1,power_mw,141.825
evenlode_rvd_eco1,setup_slack_ns,0.017587
evenlode_rvd_eco1,synth_cells,102953
evenlode_rvd_eco1,timed_endpoints,120736
evenlode_rvd_eco1,wire_length_um,1.01818e+06
evenlode_rvd_metal1,bench_preview_pixels_per_cycle,3.959
evenlode_rvd_metal1,cell_area_um2,20811.3
evenlode_rvd_metal1,core_area_um2,70192.6
evenlode_rvd_metal1,die_area_um2,72563.6
evenlode_rvd_metal1,die_aspect,1.58687
evenlode_rvd_metal1,excepted_endpoints,4516
evenlode_rvd_metal1,exceptions,18
evenlode_rvd_metal1,hold_slack_ns,0.007691
evenlode_rvd_metal1,max_delays_ns,10.952
evenlode_rvd_metal1,period_ns,0.952
evenlode_rvd_metal1,power_mw,143.302
evenlode_rvd_metal1,setup_slack_ns,0.017974
evenlode_rvd_metal1,synth_cells,103035
evenlode_rvd_metal1,timed_endpoints,120746
evenlode_rvd_metal1,wire_length_um,1.03433e+06
evenlode_rvd_order,bench_preview_pixels_per_cycle,3.959
evenlode_rvd_order,cell_area_um2,20184.6
evenlode_rvd_order,cell_power_mw,39.8364
evenlode_rvd_order,core_area_um2,70192.6
evenlode_rvd_order,die_area_um2,72563.6
evenlode_rvd_order,die_aspect,1.58687
evenlode_rvd_order,excepted_endpoints,4516
evenlode_rvd_order,exceptions,18
evenlode_rvd_order,hold_slack_ns,0.010055
evenlode_rvd_order,max_delays_ns,10.952
evenlode_rvd_order,period_ns,0.952
evenlode_rvd_order,power_mw,139.732
evenlode_rvd_order,setup_slack_ns,0.017433
evenlode_rvd_order,synth_cells,102425
evenlode_rvd_order,timed_endpoints,120758
evenlode_rvd_order,wire_length_um,980717
evenlode_rvd_recovery,bench_preview_pixels_per_cycle,3.959
evenlode_rvd_recovery,cell_area_um2,20109.2
evenlode_rvd_recovery,cell_power_mw,38.9679
evenlode_rvd_recovery,core_area_um2,70192.6
evenlode_rvd_recovery,die_area_um2,72563.6
evenlode_rvd_recovery,die_aspect,1.58687
evenlode_rvd_recovery,excepted_endpoints,4516
evenlode_rvd_recovery,exceptions,18
evenlode_rvd_recovery,hold_slack_ns,0.008873
evenlode_rvd_recovery,max_delays_ns,10.952
evenlode_rvd_recovery,period_ns,0.952
evenlode_rvd_recovery,power_mw,138.829
evenlode_rvd_recovery,setup_slack_ns,0.018135
evenlode_rvd_recovery,synth_cells,103035
evenlode_rvd_recovery,timed_endpoints,120746
evenlode_rvd_recovery,wire_length_um,974609
evenlode_rvd_spares,bench_preview_pixels_per_cycle,3.959
evenlode_rvd_spares,cell_area_um2,20811.3
evenlode_rvd_spares,core_area_um2,70192.6
evenlode_rvd_spares,die_area_um2,72563.6
evenlode_rvd_spares,die_aspect,1.58687
evenlode_rvd_spares,excepted_endpoints,4516
evenlode_rvd_spares,exceptions,18
evenlode_rvd_spares,hold_slack_ns,0.007691
evenlode_rvd_spares,max_delays_ns,10.952
evenlode_rvd_spares,period_ns,0.952
evenlode_rvd_spares,power_mw,143.302
evenlode_rvd_spares,setup_slack_ns,0.017974
evenlode_rvd_spares,synth_cells,102953
evenlode_rvd_spares,timed_endpoints,120746
evenlode_rvd_spares,wire_length_um,1.03418e+06
