name,figure,value
grd_partition,bench_power_end_ns,276320
grd_partition,bench_power_start_ns,10440
grd_partition,cell_area_um2,318438
grd_partition,core_area_um2,2.50777e+06
grd_partition,die_area_um2,2.57874e+06
grd_partition,excepted_endpoints,6
grd_partition,exceptions,6
grd_partition,hold_slack_ns,0.029843
grd_partition,max_delays_ns,5
grd_partition,period_ns,10
grd_partition,power_mw,33.7332
grd_partition,setup_slack_ns,0.456864
grd_partition,synth_cells,16531
grd_partition,timed_endpoints,8015
grd_partition,wire_length_um,1.04172e+06
grd_top,bench_core_cycles_per_sample,4
grd_top,bench_field_drain_us,54.603
grd_top,bench_power_end_ns,87120
grd_top,bench_power_start_ns,2360
grd_top,cell_area_um2,1.09513e+06
grd_top,core_area_um2,1.40753e+07
grd_top,die_area_um2,1.44937e+07
grd_top,excepted_endpoints,1804
grd_top,exceptions,18
grd_top,hold_slack_ns,0.023106
grd_top,max_delays_ns,10
grd_top,period_ns,10
grd_top,power_mw,210.589
grd_top,setup_slack_ns,0.094786
grd_top,synth_cells,93883
grd_top,timed_endpoints,37832
grd_top,wire_length_um,5.27049e+06
