# after the top's global placement: the control registers held together, then the spare cells
source [file join [file dirname [info script]] top_ctrl_cluster.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
