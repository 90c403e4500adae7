module grd_partition (
    input  logic        core_clk,
    input  logic        rst_n,

    input  logic [3:0]  acc_bank_en,
    input  logic [39:0] acc_addr,
    input  logic [63:0] acc_weight,
    input  logic [15:0] acc_sample,

    input  logic        drain_valid,
    input  logic [11:0] drain_addr,
    input  logic [17:0] drain_recip,
    input  logic [5:0]  drain_shift,
    output logic        drain_pixel_valid,
    output logic [15:0] drain_pixel,

    output logic        part_ready,
    output logic        part_saturated,

    input  logic        scan_enable,
    input  logic        scan_mode,
    input  logic        scan_in,
    output logic        scan_out
);

    logic              core_rst_n;

    logic [3:0]        acc_enable_in;
    logic [39:0]       acc_address_in;
    logic [63:0]       acc_weight_in;
    logic [15:0]       acc_sample_in;
    logic              drain_valid_in;
    logic [11:0]       drain_address_in;
    logic [17:0]       drain_recip_in;
    logic [5:0]        drain_shift_in;

    logic [3:0]        row_enable_1;
    logic [3:0]        row_enable_2;
    logic [39:0]       row_address_1;
    logic [39:0]       row_address_2;
    logic [3:0][19:0]  lane_product;

    logic [9:0]        drain_word;
    logic [3:0]        drain_hit;
    logic              drain_first;

    logic [3:0]        bank_ready;
    logic [3:0]        bank_result_valid;
    logic [3:0][31:0]  bank_result;
    logic [3:0]        bank_saturated;
    logic [31:0]       drain_value;

    logic              unused_scan;

    // scan chain is inserted by the flow
    assign scan_out = 1'b0;
    assign unused_scan = scan_enable ^ scan_in;

    grd_reset_sync u_reset_sync (
        .clk         (core_clk),
        .async_rst_n (rst_n),
        .test_rst_n  (rst_n),
        .scan_mode   (scan_mode),
        .rst_n_out   (core_rst_n)
    );

    // input registers
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            acc_enable_in <= 4'd0;
            drain_valid_in <= 1'b0;
        end else begin
            acc_enable_in <= acc_bank_en & {4{part_ready}};
            drain_valid_in <= drain_valid & part_ready;
        end
    end

    always_ff @(posedge core_clk) begin
        acc_address_in <= acc_addr;
        acc_weight_in <= acc_weight;
        acc_sample_in <= acc_sample;
        drain_address_in <= drain_addr;
        drain_recip_in <= drain_recip;
        drain_shift_in <= drain_shift;
    end

    // row control alongside the multiply lanes
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            row_enable_1 <= 4'd0;
            row_enable_2 <= 4'd0;
        end else begin
            row_enable_1 <= acc_enable_in;
            row_enable_2 <= row_enable_1;
        end
    end

    always_ff @(posedge core_clk) begin
        row_address_1 <= acc_address_in;
        row_address_2 <= row_address_1;
    end

    // drain pixel to bank and word
    assign drain_word = {drain_address_in[11:6], drain_address_in[5:2]};
    assign drain_first = drain_valid_in & (drain_address_in == 12'd0);

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic       op_valid;
        logic [9:0] op_address;

        grd_multiply_lane u_lane (
            .clk     (core_clk),
            .sample  (acc_sample_in),
            .weight  (acc_weight_in[16*bank +: 16]),
            .product (lane_product[bank])
        );

        // a drain op wins over a row op on the same bank, which never happens in a field
        assign drain_hit[bank] = drain_valid_in & (drain_address_in[1:0] == bank[1:0]);
        assign op_valid = row_enable_2[bank] | drain_hit[bank];
        assign op_address = drain_hit[bank] ? drain_word : row_address_2[10*bank +: 10];

        grd_bank_accumulator u_accumulator (
            .clk          (core_clk),
            .rst_n        (core_rst_n),
            .ready        (bank_ready[bank]),
            .op_valid     (op_valid),
            .op_address   (op_address),
            .op_addend    ({12'd0, lane_product[bank]}),
            .op_clear     (drain_hit[bank]),
            .result_valid (bank_result_valid[bank]),
            .result       (bank_result[bank]),
            .saturated    (bank_saturated[bank])
        );
    end

    // cleared value of the drained pixel
    always_comb begin
        drain_value = 32'd0;
        for (int bank = 0; bank < 4; bank++) begin
            drain_value = drain_value | (bank_result[bank] & {32{bank_result_valid[bank]}});
        end
    end

    grd_pixel_normalize u_normalize (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .in_valid  (|bank_result_valid),
        .value     (drain_value),
        .recip     (drain_recip_in),
        .shift     (drain_shift_in),
        .out_valid (drain_pixel_valid),
        .pixel     (drain_pixel)
    );

    // status outputs
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            part_ready <= 1'b0;
            part_saturated <= 1'b0;
        end else begin
            part_ready <= &bank_ready;
            if (|bank_saturated) begin
                part_saturated <= 1'b1;
            end else if (drain_first) begin
                part_saturated <= 1'b0;
            end
        end
    end

endmodule
