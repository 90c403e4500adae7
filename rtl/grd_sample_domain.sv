module grd_sample_domain (
    input  logic        sample_clk,
    input  logic        sample_rst_n,
    input  logic        deflect_rst_n,
    input  logic        generator_clear,
    input  logic        write_allowed,

    input  logic [63:0] sample_data,
    input  logic        sample_valid,

    output logic [15:0] deflect_x,
    output logic [15:0] deflect_y,
    output logic        deflect_strobe,

    input  logic        field_traj_mode,
    input  logic [19:0] field_step_count,
    input  logic [4:0]  field_pair_delay,
    input  logic [15:0] field_slew_limit,
    input  logic [15:0] field_center_x,
    input  logic [15:0] field_center_y,
    input  logic [14:0] field_amplitude_x,
    input  logic [14:0] field_amplitude_y,
    input  logic [23:0] field_a_start,
    input  logic [23:0] field_a_step,
    input  logic [23:0] field_b_start,
    input  logic [23:0] field_b_step,

    input  logic        start_toggle,
    output logic        done_toggle,
    output logic        idle,

    output logic        fifo_write_enable,
    output logic [96:0] fifo_write_data,
    input  logic        fifo_write_full
);

    logic        start_meta;
    logic        start_synced;
    logic        start_seen;
    logic        start;
    logic        launch;

    logic        traj_mode;
    logic [19:0] step_count;
    logic [4:0]  pair_delay;
    logic [15:0] slew_limit;
    logic [15:0] center_x;
    logic [15:0] center_y;
    logic [14:0] amplitude_x;
    logic [14:0] amplitude_y;
    logic [23:0] a_start;
    logic [23:0] a_step;
    logic [23:0] b_start;
    logic [23:0] b_step;

    logic        input_valid;
    logic [63:0] input_data;

    logic        emit;
    logic [15:0] clamp_target_x;
    logic [15:0] clamp_target_y;
    logic        at_target;
    logic        step;
    logic        last_step;
    logic        lead_in_end;
    logic        flyback_end;

    logic [15:0] code_x;
    logic [15:0] code_y;
    logic        code_strobe;

    logic        tap_step;
    logic        tap_last;
    logic [15:0] tap_x;
    logic [15:0] tap_y;

    logic        paired_write;
    logic        end_pending;
    logic        end_written;
    logic        flyback_done;
    logic        field_done;

    // Everything that leads to the clamp register, from the start toggle to the field end, is
    // reset asynchronously by rst_n alone and cleared synchronously by the sample soft reset. An
    // asynchronous soft reset here could reach the clamp register inside its setup window.

    // field start
    // The synchronizer is cleared with the rest so that a toggle caught before the soft reset
    // cannot start a field after it.
    always_ff @(posedge sample_clk or negedge deflect_rst_n) begin
        if (!deflect_rst_n) begin
            start_meta <= 1'b0;
            start_synced <= 1'b0;
        end else if (generator_clear) begin
            start_meta <= 1'b0;
            start_synced <= 1'b0;
        end else begin
            start_meta <= start_toggle;
            start_synced <= start_meta;
        end
    end

    assign start = idle && start_synced != start_seen;

    // the field registers have been stable since before the toggle, so they are taken as they are
    always_ff @(posedge sample_clk or negedge deflect_rst_n) begin
        if (!deflect_rst_n) begin
            start_seen <= 1'b0;
            launch <= 1'b0;
            traj_mode <= 1'b0;
            step_count <= '0;
            pair_delay <= '0;
            slew_limit <= '0;
            center_x <= '0;
            center_y <= '0;
            amplitude_x <= '0;
            amplitude_y <= '0;
            a_start <= '0;
            a_step <= '0;
            b_start <= '0;
            b_step <= '0;
        end else if (generator_clear) begin
            start_seen <= 1'b0;
            launch <= 1'b0;
            traj_mode <= 1'b0;
            step_count <= '0;
            pair_delay <= '0;
            slew_limit <= '0;
            center_x <= '0;
            center_y <= '0;
            amplitude_x <= '0;
            amplitude_y <= '0;
            a_start <= '0;
            a_step <= '0;
            b_start <= '0;
            b_step <= '0;
        end else begin
            launch <= start;
            if (start) begin
                start_seen <= start_synced;
                traj_mode <= field_traj_mode;
                step_count <= field_step_count;
                pair_delay <= field_pair_delay;
                slew_limit <= field_slew_limit;
                center_x <= field_center_x;
                center_y <= field_center_y;
                amplitude_x <= field_amplitude_x;
                amplitude_y <= field_amplitude_y;
                a_start <= field_a_start;
                a_step <= field_a_step;
                b_start <= field_b_start;
                b_step <= field_b_step;
            end
        end
    end

    // sample input registers
    always_ff @(posedge sample_clk or negedge sample_rst_n) begin
        if (!sample_rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= sample_valid;
        end
    end

    always_ff @(posedge sample_clk) begin
        input_data <= sample_data;
    end

    // trajectory and deflection
    grd_trajectory u_trajectory (
        .clk(sample_clk),
        .rst_n(deflect_rst_n),
        .clear(generator_clear),
        .launch(launch),
        .traj_mode(traj_mode),
        .step_count(step_count),
        .center_x(center_x),
        .center_y(center_y),
        .amplitude_x(amplitude_x),
        .amplitude_y(amplitude_y),
        .a_start(a_start),
        .a_step(a_step),
        .b_start(b_start),
        .b_step(b_step),
        .at_target(at_target),
        .emit(emit),
        .clamp_target_x(clamp_target_x),
        .clamp_target_y(clamp_target_y),
        .step(step),
        .last_step(last_step),
        .lead_in_end(lead_in_end),
        .flyback_end(flyback_end)
    );

    grd_slew_clamp u_slew_clamp (
        .clk(sample_clk),
        .rst_n(deflect_rst_n),
        .load(emit),
        .target_x(clamp_target_x),
        .target_y(clamp_target_y),
        .slew_limit(slew_limit),
        .at_target(at_target),
        .code_x(code_x),
        .code_y(code_y),
        .strobe(code_strobe)
    );

    grd_deflect_pipe u_deflect_pipe (
        .clk(sample_clk),
        .rst_n(deflect_rst_n),
        .code_x(code_x),
        .code_y(code_y),
        .strobe(code_strobe),
        .deflect_x(deflect_x),
        .deflect_y(deflect_y),
        .deflect_strobe(deflect_strobe)
    );

    // pairing
    // The tags feed the field end and so the start of the next field, and are cleared with the
    // generator for the same reason.
    grd_position_delay u_position_delay (
        .clk(sample_clk),
        .rst_n(deflect_rst_n),
        .clear(start || generator_clear),
        .delay(pair_delay),
        .step(step),
        .last_step(last_step),
        .code_x(code_x),
        .code_y(code_y),
        .tap_step(tap_step),
        .tap_last(tap_last),
        .tap_x(tap_x),
        .tap_y(tap_y)
    );

    // the end entry goes one edge after the last step's own entry, which would otherwise take the same edge
    // A sample soft reset releases the FIFO's write side two edges before the generator's clear
    // acts, so an entry of the aborted field could reach the emptied FIFO on those edges.
    // write_allowed rises only on the edge after the clear has acted, and holds every write back
    // until then.
    assign paired_write = tap_step && input_valid;
    assign fifo_write_enable = (paired_write || end_pending) && write_allowed;
    assign fifo_write_data = end_pending ? {1'b1, 96'd0} : {1'b0, tap_x, tap_y, input_data};

    // field end
    assign field_done = !idle && (flyback_done || flyback_end) && (end_written || end_pending);

    always_ff @(posedge sample_clk or negedge deflect_rst_n) begin
        if (!deflect_rst_n) begin
            end_pending <= 1'b0;
            end_written <= 1'b0;
            flyback_done <= 1'b0;
            done_toggle <= 1'b0;
            idle <= 1'b1;
        end else if (generator_clear) begin
            end_pending <= 1'b0;
            end_written <= 1'b0;
            flyback_done <= 1'b0;
            done_toggle <= 1'b0;
            idle <= 1'b1;
        end else begin
            end_pending <= tap_last || (lead_in_end && step_count == '0);
            if (start) begin
                end_written <= 1'b0;
                flyback_done <= 1'b0;
                idle <= 1'b0;
            end else if (field_done) begin
                end_written <= 1'b0;
                flyback_done <= 1'b0;
                idle <= 1'b1;
                done_toggle <= !done_toggle;
            end else begin
                if (end_pending) begin
                    end_written <= 1'b1;
                end
                if (flyback_end) begin
                    flyback_done <= 1'b1;
                end
            end
        end
    end

    // A simulation that starts with the reset net low resets the flops only at the first edge,
    // so the check waits for the write side to leave reset. Only the check reads the reset here.
    /* verilator lint_off SYNCASYNCNET */
    no_write_when_full: assert property (
        @(posedge sample_clk) disable iff (!sample_rst_n) !(fifo_write_enable && fifo_write_full)
    );
    /* verilator lint_on SYNCASYNCNET */

endmodule
