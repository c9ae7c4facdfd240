name,figure,value
tnr,bench_line_pixels_per_cycle,2
tnr,cell_area_um2,928668
tnr,core_area_um2,8.47252e+06
tnr,die_area_um2,8.60816e+06
tnr,excepted_endpoints,18810
tnr,exceptions,8
tnr,hold_slack_ns,0.003679
tnr,max_delays_ns,9.52
tnr,period_ns,9.52
tnr,power_mw,52.0025
tnr,setup_slack_ns,-0.177787
tnr,synth_cells,32654
tnr,timed_endpoints,41973
tnr,wire_length_um,3.89381e+06
