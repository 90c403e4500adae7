module grd_pixel_normalize (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [31:0] value,
    input  logic [17:0] recip,
    input  logic [5:0]  shift,

    output logic        out_valid,
    output logic [15:0] pixel
);

    logic        product_valid;
    logic [40:0] partial_low;
    logic [40:0] partial_high;
    logic [5:0]  product_shift;

    logic        scale_valid;
    logic [49:0] scale_product;
    logic [5:0]  scale_shift;
    logic [50:0] shifted;
    logic [16:0] rounded;
    logic        overflow;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            scale_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            product_valid <= in_valid;
            scale_valid <= product_valid;
            out_valid <= scale_valid;
        end
    end

    // multiply, split by reciprocal half
    always_ff @(posedge clk) begin
        partial_low <= value * recip[8:0];
        partial_high <= value * recip[17:9];
        product_shift <= shift;
    end

    always_ff @(posedge clk) begin
        scale_product <= {9'd0, partial_low} + {partial_high, 9'd0};
        scale_shift <= product_shift;
    end

    // shift, round and saturate
    // rounding adds the bit below the result instead of 2^(s-1) before the
    // shift, which gives the same value without a wide adder
    assign shifted = {scale_product, 1'b0} >> scale_shift;
    assign rounded = {1'b0, shifted[16:1]} + {16'd0, shifted[0]};
    assign overflow = (|shifted[50:17]) | rounded[16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel <= 16'd0;
        end else if (scale_valid) begin
            pixel <= overflow ? 16'hFFFF : rounded[15:0];
        end
    end

endmodule
