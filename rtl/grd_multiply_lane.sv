module grd_multiply_lane (
    input  logic        clk,
    input  logic [15:0] sample,
    input  logic [15:0] weight,
    output logic [19:0] product
);

    logic [23:0] partial_low;
    logic [23:0] partial_high;
    logic [19:0] scaled_product;
    logic [11:0] unused_fraction;

    // partial products by weight byte
    always_ff @(posedge clk) begin
        partial_low <= sample * weight[7:0];
        partial_high <= sample * weight[15:8];
    end

    assign {scaled_product, unused_fraction} = {8'd0, partial_low} + {partial_high, 8'd0};

    always_ff @(posedge clk) begin
        product <= scaled_product;
    end

endmodule
