/^            held_n <= 1'b1;$/d
/^            held_n <= meta_n;$/d
/^endmodule/i\
    always_ff @(posedge clk) begin\
        held_n <= meta_n;\
    end\

