name,figure,value
shp_part,bench_done_to_grant_cycles,13
shp_part,bench_grant_interval_cycles,94
shp_part,cell_area_um2,1.06244e+06
shp_part,core_area_um2,2.13304e+06
shp_part,die_area_um2,2.1707e+06
shp_part,excepted_endpoints,612
shp_part,exceptions,16
shp_part,hold_slack_ns,0.076187
shp_part,max_delays_ns,97.14
shp_part,period_ns,7.14
shp_part,power_mw,37.8066
shp_part,setup_slack_ns,0.190981
shp_part,synth_cells,47133
shp_part,timed_endpoints,45638
shp_part,wire_length_um,4.03195e+06
shp_part-eco,bench_done_to_grant_cycles,13
shp_part-eco,bench_grant_interval_cycles,94
shp_part-eco,cell_area_um2,1.05693e+06
shp_part-eco,core_area_um2,2.12285e+06
shp_part-eco,die_area_um2,2.16038e+06
shp_part-eco,excepted_endpoints,608
shp_part-eco,exceptions,16
shp_part-eco,hold_slack_ns,0.111474
shp_part-eco,max_delays_ns,97.14
shp_part-eco,period_ns,7.14
shp_part-eco,power_mw,40.2342
shp_part-eco,setup_slack_ns,0.127043
shp_part-eco,synth_cells,43739
shp_part-eco,timed_endpoints,48396
shp_part-eco,wire_length_um,3.90819e+06
shp_top,bench_done_to_grant_cycles,13
shp_top,bench_grant_interval_cycles,94
shp_top,cell_area_um2,222269
shp_top,core_area_um2,1.13035e+07
shp_top,die_area_um2,1.14307e+07
shp_top,excepted_endpoints,846
shp_top,exceptions,21
shp_top,hold_slack_ns,0.113562
shp_top,max_delays_ns,105.14
shp_top,period_ns,7.14
shp_top,power_mw,168.855
shp_top,setup_slack_ns,0.329672
shp_top,synth_cells,7032
shp_top,timed_endpoints,9724
shp_top,wire_length_um,1.84357e+06
shp_top-eco,bench_done_to_grant_cycles,13
shp_top-eco,bench_grant_interval_cycles,94
shp_top-eco,cell_area_um2,225971
shp_top-eco,core_area_um2,1.1247e+07
shp_top-eco,die_area_um2,1.13739e+07
shp_top-eco,excepted_endpoints,842
shp_top-eco,exceptions,21
shp_top-eco,hold_slack_ns,0.127636
shp_top-eco,max_delays_ns,105.14
shp_top-eco,period_ns,7.14
shp_top-eco,power_mw,179.043
shp_top-eco,setup_slack_ns,0.141668
shp_top-eco,synth_cells,7046
shp_top-eco,timed_endpoints,9718
shp_top-eco,wire_length_um,1.92871e+06
