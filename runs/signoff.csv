name,figure,value
grd_partition,bench_core_cycles_per_sample,4
grd_partition,bench_field_drain_us,54.603
grd_partition,bench_power_end_ns,87120
grd_partition,bench_power_start_ns,2360
grd_partition,cell_area_um2,306762
grd_partition,core_area_um2,2.50777e+06
grd_partition,die_area_um2,2.57874e+06
grd_partition,excepted_endpoints,6
grd_partition,exceptions,6
grd_partition,hold_slack_ns,0.027857
grd_partition,max_delays_ns,5
grd_partition,period_ns,10
grd_partition,power_mw,36.7015
grd_partition,setup_slack_ns,0.39185
grd_partition,synth_cells,16531
grd_partition,timed_endpoints,8015
grd_partition,wire_length_um,1.03803e+06
