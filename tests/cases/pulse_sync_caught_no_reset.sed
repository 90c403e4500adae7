/^            caught <= 1'b0;$/d
/^            caught <= !held_n;$/d
/^endmodule/i\
    always_ff @(posedge clk) begin\
        caught <= !held_n;\
    end\

