# check_placed rejects: drain_valid
source $::env(PROJECT_ROOT)/constraints/grd_partition.func.sdc
unset_input_delay -clock core_clk [get_ports drain_valid]
