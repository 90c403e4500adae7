# view_compare rejects: no hold_rising arc of acc_addr[0] to core_clk
/pin("acc_addr\[0\]")/,/^    }$/s/hold_rising/hold_falling/
