module grd_drain (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pixel_rst_n,

    input  logic         start,
    input  logic         start_discard,
    input  logic [3:0]   start_lanes,
    input  logic [3:0]   lane_removed,
    output logic         issuing,
    output logic         active,
    output logic [3:0]   lanes,
    output logic         finished,
    output logic         finished_aborted,

    output logic [3:0]   weight_op_valid,
    output logic [9:0]   weight_op_address,
    input  logic [3:0]   weight_result_valid,
    input  logic [127:0] weight_result,

    output logic         drain_valid,
    output logic [11:0]  drain_addr,
    output logic [17:0]  drain_recip,
    output logic [5:0]   drain_shift,
    input  logic [3:0]   lane_pixel_valid,
    input  logic [63:0]  lane_pixel,

    input  logic [5:0]   read_pointer,
    output logic         fifo_write_enable,
    output logic [64:0]  fifo_write_data
);

    // cycles from the weight op to the pixel at the collect stage
    localparam int DRAIN_STAGE = 11;
    localparam int COLLECT_STAGE = 21;

    logic                     discard;
    logic [11:0]              next_pixel;
    logic                     issue;
    logic [COLLECT_STAGE:1]   flight;
    logic [11:0]              collect_pixel;
    logic                     collect_last;

    logic                     credit_live;
    logic [5:0]               issued;
    logic [5:0]               outstanding;
    logic                     credit;

    logic [31:0]              weight_sum;
    logic                     unused_recip_valid;

    // credits
    // The flag is computed a cycle ahead, assuming the pointer it saw is still
    // current. A stale pointer only holds back an issue, never allows an extra one.
    // credit_live drops with a pixel reset and marks the drain as aborted.
    assign outstanding = issued - read_pointer;

    always_ff @(posedge clk or negedge pixel_rst_n) begin
        if (!pixel_rst_n) begin
            credit_live <= 1'b0;
            issued <= 6'd0;
            credit <= 1'b1;
        end else begin
            if (start) begin
                credit_live <= 1'b1;
            end
            if (issue && !discard) begin
                issued <= issued + 6'd1;
                credit <= outstanding < 6'd31;
            end else begin
                credit <= outstanding < 6'd32;
            end
        end
    end

    // pixel walk
    assign issue = issuing && (discard || credit);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            next_pixel <= 12'd0;
            discard <= 1'b0;
            lanes <= 4'd0;
            weight_op_valid <= 4'd0;
            flight <= '0;
        end else begin
            if (start) begin
                issuing <= 1'b1;
                next_pixel <= 12'd0;
                discard <= start_discard;
                lanes <= start_lanes & ~lane_removed;
            end else begin
                if (issue) begin
                    next_pixel <= next_pixel + 12'd1;
                    if (&next_pixel) begin
                        issuing <= 1'b0;
                    end
                end
                if (active && !credit_live) begin
                    discard <= 1'b1;
                end
                lanes <= lanes & ~lane_removed;
            end
            for (int bank = 0; bank < 4; bank++) begin
                weight_op_valid[bank] <= issue && (next_pixel[1:0] == 2'(bank));
            end
            flight <= {flight[COLLECT_STAGE-1:1], |weight_op_valid};
        end
    end

    always_ff @(posedge clk) begin
        weight_op_address <= {next_pixel[11:6], next_pixel[5:2]};
    end

    assign active = issuing || (|flight);

    // reciprocal of the cleared weight sum
    always_comb begin
        weight_sum = 32'd0;
        for (int bank = 0; bank < 4; bank++) begin
            weight_sum = weight_sum | (weight_result[32*bank +: 32] & {32{weight_result_valid[bank]}});
        end
    end

    grd_reciprocal u_reciprocal (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (|weight_result_valid),
        .weight    (weight_sum),
        .out_valid (unused_recip_valid),
        .recip     (drain_recip),
        .shift     (drain_shift)
    );

    // partition drain ops, in pixel order
    assign drain_valid = flight[DRAIN_STAGE];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_addr <= 12'd0;
            collect_pixel <= 12'd0;
        end else begin
            if (start) begin
                drain_addr <= 12'd0;
            end else if (drain_valid) begin
                drain_addr <= drain_addr + 12'd1;
            end
            if (start) begin
                collect_pixel <= 12'd0;
            end else if (flight[COLLECT_STAGE]) begin
                collect_pixel <= collect_pixel + 12'd1;
            end
        end
    end

    // beat to the pixel fifo
    assign collect_last = &collect_pixel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_enable <= 1'b0;
            finished <= 1'b0;
            finished_aborted <= 1'b0;
        end else begin
            fifo_write_enable <= flight[COLLECT_STAGE] && !discard && credit_live;
            finished <= flight[COLLECT_STAGE] && collect_last;
            if (flight[COLLECT_STAGE] && collect_last) begin
                finished_aborted <= discard || !credit_live;
            end
        end
    end

    always_ff @(posedge clk) begin
        fifo_write_data[64] <= collect_last;
        for (int lane = 0; lane < 4; lane++) begin
            if (lanes[lane] && lane_pixel_valid[lane]) begin
                fifo_write_data[16*lane +: 16] <= lane_pixel[16*lane +: 16];
            end else begin
                fifo_write_data[16*lane +: 16] <= 16'd0;
            end
        end
    end

endmodule
