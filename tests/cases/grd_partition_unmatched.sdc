# check_placed rejects: no_such_port
source $::env(PROJECT_ROOT)/constraints/grd_partition.func.sdc
set_false_path -to [get_ports no_such_port]
