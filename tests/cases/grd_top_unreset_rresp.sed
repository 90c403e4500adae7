/\\u_regs\/axi_rresp\[1\]\$_DFFE_PN0P_ /,/\.RESET_B(/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
