`verilator_config
// the memory model keeps the datasheet's delay pins, which the model does not use
lint_off -rule UNUSEDSIGNAL -file "*RM_IHPSG13_2P_1024x32_c2_bm_bist.sv"
