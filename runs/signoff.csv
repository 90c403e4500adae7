name,figure,value
grd_partition,cell_area_um2,306664
grd_partition,core_area_um2,2.50777e+06
grd_partition,die_area_um2,2.57874e+06
grd_partition,hold_slack_ns,-0.019726
grd_partition,period_ns,10
grd_partition,power_mw,36.726
grd_partition,setup_slack_ns,0.391947
grd_partition,synth_cells,16531
grd_partition,wire_length_um,1.03794e+06
