/always_ff @(posedge sample_clk or negedge sample_rst_n)/,/if (!sample_rst_n)/s/sample_rst_n/pixel_rst_n/g
