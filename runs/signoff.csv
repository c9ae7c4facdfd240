name,figure,value
tnr,bench_line_pixels_per_cycle,2
tnr,cell_area_um2,926079
tnr,core_area_um2,8.01085e+06
tnr,die_area_um2,8.14276e+06
tnr,excepted_endpoints,18804
tnr,exceptions,8
tnr,hold_slack_ns,-0.008726
tnr,max_delays_ns,9.52
tnr,period_ns,9.52
tnr,power_mw,51.3297
tnr,setup_slack_ns,0.165372
tnr,synth_cells,32654
tnr,timed_endpoints,41970
tnr,wire_length_um,4.02072e+06
