module grd_field_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sample_rst_n,
    input  logic        pixel_rst_n,

    input  logic        start_request,
    input  logic [3:0]  part_enable,
    input  logic [3:0]  lane_ready,
    input  logic [3:0]  lane_removed,
    input  logic [3:0]  lane_saturated,
    input  logic [3:0]  weight_ready,
    input  logic [3:0]  weight_saturated,

    input  logic        sample_side_ready,
    input  logic        sample_idle,
    input  logic        done_toggle,
    output logic        start_toggle,
    input  logic        pixel_side_ready,

    input  logic        traj_mode,
    input  logic [19:0] step_count,
    input  logic [4:0]  pair_delay,
    input  logic [15:0] slew_limit,
    input  logic [15:0] center_x,
    input  logic [15:0] center_y,
    input  logic [14:0] amplitude_x,
    input  logic [14:0] amplitude_y,
    input  logic [23:0] a_start,
    input  logic [23:0] a_step,
    input  logic [23:0] b_start,
    input  logic [23:0] b_step,

    output logic        field_traj_mode,
    output logic [19:0] field_step_count,
    output logic [4:0]  field_pair_delay,
    output logic [15:0] field_slew_limit,
    output logic [15:0] field_center_x,
    output logic [15:0] field_center_y,
    output logic [14:0] field_amplitude_x,
    output logic [14:0] field_amplitude_y,
    output logic [23:0] field_a_start,
    output logic [23:0] field_a_step,
    output logic [23:0] field_b_start,
    output logic [23:0] field_b_step,

    output logic        kernel_accept,
    output logic        kernel_discard,
    input  logic        kernel_busy,
    input  logic        kernel_end_taken,
    input  logic        kernel_end_done,
    output logic [3:0]  lanes,

    output logic        drain_start,
    output logic        drain_discard,
    output logic [3:0]  drain_lanes,
    input  logic        drain_issuing,
    input  logic        drain_active,
    input  logic        drain_finished,
    input  logic        drain_finished_aborted,
    input  logic [3:0]  drain_finished_lanes,

    output logic [31:0] status,
    output logic [31:0] field_status,
    output logic        kernel_locked
);

    typedef enum logic [1:0] {
        IDLE,
        ACQUIRE,
        FLUSH,
        SETTLE
    } state_t;

    state_t      state;
    logic        request_seen;
    logic        pending;
    logic        start;
    logic        launch;
    logic [3:0]  settle_count;
    logic        end_seen;
    logic        aborted;
    logic        weight_flag;
    logic        drain_weight_flag;
    logic [3:0]  drain_value_flag;
    logic [15:0] field_count;

    logic        sample_live;
    logic        pixel_live;
    logic        sample_busy;
    logic        done_seen;
    logic        done_synced;
    logic [1:0]  sample_synced;
    logic        pixel_synced;
    logic        sample_ok;
    logic        pixel_ok;
    logic        lanes_ok;
    logic        weight_ok;

    // domain state seen from the core
    grd_sync #(
        .WIDTH (2)
    ) u_sample_state_sync (
        .clk   (clk),
        .rst_n (sample_rst_n),
        .d     ({sample_side_ready, sample_idle}),
        .q     (sample_synced)
    );

    grd_sync #(
        .WIDTH (1)
    ) u_pixel_state_sync (
        .clk   (clk),
        .rst_n (pixel_rst_n),
        .d     (pixel_side_ready),
        .q     (pixel_synced)
    );

    grd_sync #(
        .WIDTH (1)
    ) u_done_sync (
        .clk   (clk),
        .rst_n (sample_rst_n),
        .d     (done_toggle),
        .q     (done_synced)
    );

    assign sample_ok = sample_synced[1] && sample_synced[0];
    assign pixel_ok = pixel_synced;
    assign weight_ok = &weight_ready;
    assign lanes_ok = (lane_ready & part_enable) == part_enable;

    // start conditions
    assign start = (state == IDLE) && pending && weight_ok && !drain_start && !drain_issuing
                && !sample_busy && sample_ok && pixel_ok && lanes_ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            pending <= 1'b0;
        end else begin
            request_seen <= start_request;
            pending <= (pending && !start) || (start_request != request_seen);
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            field_traj_mode <= traj_mode;
            field_step_count <= step_count;
            field_pair_delay <= pair_delay;
            field_slew_limit <= slew_limit;
            field_center_x <= center_x;
            field_center_y <= center_y;
            field_amplitude_x <= amplitude_x;
            field_amplitude_y <= amplitude_y;
            field_a_start <= a_start;
            field_a_step <= a_step;
            field_b_start <= b_start;
            field_b_step <= b_step;
        end
    end

    // handshake with the sample domain
    // The toggle goes out a cycle after the field registers are loaded.
    always_ff @(posedge clk or negedge sample_rst_n) begin
        if (!sample_rst_n) begin
            start_toggle <= 1'b0;
            sample_busy <= 1'b0;
            done_seen <= 1'b0;
            sample_live <= 1'b0;
        end else begin
            done_seen <= done_synced;
            if (launch) begin
                start_toggle <= !start_toggle;
                sample_busy <= 1'b1;
            end else if (done_synced != done_seen) begin
                sample_busy <= 1'b0;
            end
            if (start) begin
                sample_live <= 1'b1;
            end
        end
    end

    // cleared by a pixel reset during the field
    always_ff @(posedge clk or negedge pixel_rst_n) begin
        if (!pixel_rst_n) begin
            pixel_live <= 1'b0;
        end else if (start) begin
            pixel_live <= 1'b1;
        end
    end

    // field sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            launch <= 1'b0;
            settle_count <= 4'd0;
            end_seen <= 1'b0;
            aborted <= 1'b0;
            lanes <= 4'd0;
            kernel_accept <= 1'b0;
            kernel_locked <= 1'b0;
            weight_flag <= 1'b0;
            drain_start <= 1'b0;
            drain_discard <= 1'b0;
            drain_lanes <= 4'd0;
            drain_weight_flag <= 1'b0;
            drain_value_flag <= 4'd0;
        end else begin
            launch <= start;
            drain_start <= 1'b0;
            lanes <= lanes & ~lane_removed;
            if (|weight_saturated) begin
                weight_flag <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (start) begin
                        state <= ACQUIRE;
                        end_seen <= 1'b0;
                        aborted <= 1'b0;
                        lanes <= part_enable & lane_ready & ~lane_removed;
                        kernel_accept <= 1'b1;
                        kernel_locked <= 1'b1;
                        weight_flag <= 1'b0;
                    end
                end

                ACQUIRE: begin
                    if (kernel_end_taken) begin
                        end_seen <= 1'b1;
                    end
                    if (!pixel_live) begin
                        aborted <= 1'b1;
                    end
                    if (kernel_end_done) begin
                        state <= SETTLE;
                        kernel_accept <= 1'b0;
                        kernel_locked <= 1'b0;
                    end else if (!sample_live && !end_seen && !kernel_end_taken) begin
                        state <= FLUSH;
                        aborted <= 1'b1;
                        kernel_accept <= 1'b0;
                    end
                end

                FLUSH: begin
                    if (!kernel_busy) begin
                        state <= SETTLE;
                        kernel_locked <= 1'b0;
                    end
                end

                default: begin
                    if (!pixel_live) begin
                        aborted <= 1'b1;
                    end
                    if (settle_count != 4'd15) begin
                        settle_count <= settle_count + 4'd1;
                    end else if (!drain_active) begin
                        state <= IDLE;
                        settle_count <= 4'd0;
                        drain_start <= 1'b1;
                        drain_discard <= aborted || !pixel_live;
                        drain_lanes <= lanes & ~lane_removed;
                        drain_weight_flag <= weight_flag;
                        drain_value_flag <= lane_saturated & lanes;
                    end
                end
            endcase
        end
    end

    assign kernel_discard = aborted || !pixel_live;

    // status words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 32'd0;
            field_status <= 32'd0;
            field_count <= 16'd0;
        end else begin
            status <= {20'd0, lane_ready, 2'd0, pixel_ok, sample_ok, weight_ok,
                       drain_active, state != IDLE, pending};
            if (drain_finished) begin
                field_count <= field_count + 16'd1;
                field_status <= {field_count + 16'd1, 4'd0, drain_value_flag, 2'd0,
                                 drain_weight_flag, drain_finished_aborted,
                                 drain_finished_aborted ? 4'd0 : drain_finished_lanes};
            end
        end
    end

endmodule
