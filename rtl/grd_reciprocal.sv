module grd_reciprocal (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [31:0] weight,
    output logic        out_valid,
    output logic [17:0] recip,
    output logic [5:0]  shift
);

    localparam int DIGIT_STAGES = 8;

    logic        count_valid;
    logic [31:0] count_weight;
    logic [4:0]  count_zeros;
    logic        count_zero;
    logic [4:0]  leading_zeros;

    logic        norm_valid;
    logic [15:0] norm_divisor;
    logic [5:0]  norm_shift;
    logic        norm_zero;
    logic [31:0] shifted_weight;
    logic [15:0] unused_low_bits;

    logic [DIGIT_STAGES:0]        digit_valid;
    logic [DIGIT_STAGES-1:0][15:0]  digit_divisor;
    logic [DIGIT_STAGES-1:0][17:0]  digit_triple;
    logic [DIGIT_STAGES-1:0][15:0]  digit_remainder;
    logic [DIGIT_STAGES:0][17:0]  digit_quotient;
    logic [DIGIT_STAGES:0][5:0]   digit_shift;
    logic [DIGIT_STAGES:0]        digit_zero;

    // leading zeros
    always_comb begin
        leading_zeros = 5'd0;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            if (weight[bit_index]) begin
                leading_zeros = 5'(31 - bit_index);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_valid <= 1'b0;
            norm_valid <= 1'b0;
            digit_valid <= '0;
        end else begin
            count_valid <= in_valid;
            norm_valid <= count_valid;
            digit_valid <= {digit_valid[DIGIT_STAGES-1:0], norm_valid};
        end
    end

    always_ff @(posedge clk) begin
        count_weight <= weight;
        count_zeros <= leading_zeros;
        count_zero <= weight == 32'd0;
    end

    // normalize
    assign shifted_weight = count_weight << count_zeros;
    assign unused_low_bits = shifted_weight[15:0];

    always_ff @(posedge clk) begin
        norm_divisor <= shifted_weight[31:16];
        norm_shift <= 6'd36 - {1'b0, count_zeros};
        norm_zero <= count_zero;
    end

    // first quotient digit
    // The divisor is at least 2^15, so 2^16 / divisor is 1, or 2 for exactly 2^15.
    always_ff @(posedge clk) begin
        digit_divisor[0] <= norm_divisor;
        digit_triple[0] <= {2'b00, norm_divisor} + {1'b0, norm_divisor, 1'b0};
        digit_shift[0] <= norm_shift;
        digit_zero[0] <= norm_zero;
        if (norm_divisor == 16'h8000) begin
            digit_quotient[0] <= 18'd2;
            digit_remainder[0] <= 16'd0;
        end else begin
            digit_quotient[0] <= 18'd1;
            digit_remainder[0] <= 16'(17'h10000 - {1'b0, norm_divisor});
        end
    end

    // radix-4 digits
    for (genvar stage = 0; stage < DIGIT_STAGES; stage++) begin : g_digit
        logic [17:0] partial;
        logic [18:0] less_one;
        logic [18:0] less_two;
        logic [18:0] less_three;
        logic [1:0]  digit;
        logic [15:0] remainder;
        logic [5:0]  unused_high_bits;

        assign partial = {digit_remainder[stage], 2'b00};
        assign less_one = {1'b0, partial} - {3'b000, digit_divisor[stage]};
        assign less_two = {1'b0, partial} - {2'b00, digit_divisor[stage], 1'b0};
        assign less_three = {1'b0, partial} - {1'b0, digit_triple[stage]};
        assign unused_high_bits = {less_one[17:16], less_two[17:16], less_three[17:16]};

        always_comb begin
            if (!less_three[18]) begin
                digit = 2'd3;
                remainder = less_three[15:0];
            end else if (!less_two[18]) begin
                digit = 2'd2;
                remainder = less_two[15:0];
            end else if (!less_one[18]) begin
                digit = 2'd1;
                remainder = less_one[15:0];
            end else begin
                digit = 2'd0;
                remainder = partial[15:0];
            end
        end

        always_ff @(posedge clk) begin
            digit_quotient[stage+1] <= {digit_quotient[stage][15:0], digit};
            digit_shift[stage+1] <= digit_shift[stage];
            digit_zero[stage+1] <= digit_zero[stage];
        end

        if (stage < DIGIT_STAGES - 1) begin : g_carry
            always_ff @(posedge clk) begin
                digit_divisor[stage+1] <= digit_divisor[stage];
                digit_triple[stage+1] <= digit_triple[stage];
                digit_remainder[stage+1] <= remainder;
            end
        end else begin : g_last
            logic [15:0] unused_remainder;

            assign unused_remainder = remainder;
        end
    end

    assign out_valid = digit_valid[DIGIT_STAGES];
    assign recip = digit_zero[DIGIT_STAGES] ? 18'd0 : digit_quotient[DIGIT_STAGES];
    assign shift = digit_zero[DIGIT_STAGES] ? 6'd36 : digit_shift[DIGIT_STAGES];

endmodule
