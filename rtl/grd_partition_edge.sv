module grd_partition_edge (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        row_enable,
    input  logic [3:0]  row_bank_enable,
    input  logic [39:0] row_address,
    input  logic [63:0] row_weight,
    input  logic [15:0] row_sample,

    input  logic        drain_enable,
    input  logic        drain_valid_in,
    input  logic [11:0] drain_addr_in,
    input  logic [17:0] drain_recip_in,
    input  logic [5:0]  drain_shift_in,

    output logic        lane_pixel_valid,
    output logic [15:0] lane_pixel,
    output logic        lane_ready,
    output logic        lane_saturated,

    output logic [3:0]  acc_bank_en,
    output logic [39:0] acc_addr,
    output logic [63:0] acc_weight,
    output logic [15:0] acc_sample,
    output logic        drain_valid,
    output logic [11:0] drain_addr,
    output logic [17:0] drain_recip,
    output logic [5:0]  drain_shift,
    input  logic        drain_pixel_valid,
    input  logic [15:0] drain_pixel,
    input  logic        part_ready,
    input  logic        part_saturated
);

    // to the partition
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_bank_en <= 4'd0;
            drain_valid <= 1'b0;
        end else begin
            acc_bank_en <= row_bank_enable & {4{row_enable}};
            drain_valid <= drain_valid_in && drain_enable;
        end
    end

    always_ff @(posedge clk) begin
        acc_addr <= row_address;
        acc_weight <= row_weight;
        acc_sample <= row_sample;
        drain_addr <= drain_addr_in;
        drain_recip <= drain_recip_in;
        drain_shift <= drain_shift_in;
    end

    // from the partition
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_pixel_valid <= 1'b0;
            lane_ready <= 1'b0;
            lane_saturated <= 1'b0;
        end else begin
            lane_pixel_valid <= drain_pixel_valid;
            lane_ready <= part_ready;
            lane_saturated <= part_saturated;
        end
    end

    always_ff @(posedge clk) begin
        lane_pixel <= drain_pixel;
    end

endmodule
