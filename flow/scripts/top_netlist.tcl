source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# ABC's buffers go, as they do at the start of the floorplan, and the placer's repair sizes the nets
remove_buffers
write_verilog $::env(NETLIST_OUT)
