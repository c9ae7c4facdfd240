name,figure,value
tnr,bench_line_pixels_per_cycle,2
tnr,cell_area_um2,916905
tnr,core_area_um2,8.36881e+06
tnr,die_area_um2,8.50362e+06
tnr,excepted_endpoints,18800
tnr,exceptions,8
tnr,hold_slack_ns,0.048039
tnr,max_delays_ns,9.52
tnr,period_ns,9.52
tnr,power_mw,45.4286
tnr,setup_slack_ns,0.355422
tnr,synth_cells,32562
tnr,timed_endpoints,41968
tnr,wire_length_um,3.84653e+06
tnr_eco,bench_line_pixels_per_cycle,2
tnr_eco,cell_area_um2,916905
tnr_eco,core_area_um2,8.36881e+06
tnr_eco,die_area_um2,8.50362e+06
tnr_eco,eco_cells,0
tnr_eco,excepted_endpoints,18800
tnr_eco,exceptions,8
tnr_eco,hold_slack_ns,0.048039
tnr_eco,max_delays_ns,9.52
tnr_eco,period_ns,9.52
tnr_eco,power_mw,45.4297
tnr_eco,setup_slack_ns,0.355422
tnr_eco,synth_cells,32961
tnr_eco,timed_endpoints,41968
tnr_eco,wire_length_um,3.84798e+06
tnr_sp,bench_line_pixels_per_cycle,2
tnr_sp,cell_area_um2,880051
tnr_sp,core_area_um2,6.56328e+06
tnr_sp,die_area_um2,6.68273e+06
tnr_sp,excepted_endpoints,18766
tnr_sp,exceptions,8
tnr_sp,hold_slack_ns,0.050372
tnr_sp,max_delays_ns,9.52
tnr_sp,period_ns,9.52
tnr_sp,power_mw,43.2912
tnr_sp,setup_slack_ns,0.214
tnr_sp,synth_cells,34049
tnr_sp,timed_endpoints,42418
tnr_sp,wire_length_um,3.68293e+06
tnr_sp_eco,bench_line_pixels_per_cycle,2
tnr_sp_eco,cell_area_um2,880062
tnr_sp_eco,core_area_um2,6.56328e+06
tnr_sp_eco,die_area_um2,6.68273e+06
tnr_sp_eco,eco_cells,0
tnr_sp_eco,excepted_endpoints,18766
tnr_sp_eco,exceptions,8
tnr_sp_eco,hold_slack_ns,0.050372
tnr_sp_eco,max_delays_ns,9.52
tnr_sp_eco,period_ns,9.52
tnr_sp_eco,power_mw,43.2919
tnr_sp_eco,setup_slack_ns,0.211297
tnr_sp_eco,synth_cells,34545
tnr_sp_eco,timed_endpoints,42418
tnr_sp_eco,wire_length_um,3.68369e+06
