module grd_trajectory (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        launch,

    input  logic        traj_mode,
    input  logic [19:0] step_count,
    input  logic [15:0] center_x,
    input  logic [15:0] center_y,
    input  logic [14:0] amplitude_x,
    input  logic [14:0] amplitude_y,
    input  logic [23:0] a_start,
    input  logic [23:0] a_step,
    input  logic [23:0] b_start,
    input  logic [23:0] b_step,

    input  logic        at_target,
    output logic        emit,
    output logic [15:0] clamp_target_x,
    output logic [15:0] clamp_target_y,
    output logic        step,
    output logic        last_step,
    output logic        lead_in_end,
    output logic        flyback_end
);

    typedef enum logic [2:0] {
        PHASE_IDLE,
        PHASE_FILL,
        PHASE_LEAD_IN,
        PHASE_STEPS,
        PHASE_FLYBACK
    } phase_t;

    localparam int CORDIC_STAGE_ITERATIONS = 7;
    localparam int CORDIC_STAGES = 14 / CORDIC_STAGE_ITERATIONS;

    phase_t      phase;
    logic [19:0] steps_left;
    logic [15:0] first_x;
    logic [15:0] first_y;

    logic [23:0] accumulator_a;
    logic [23:0] accumulator_b;
    logic [19:0] issue_left;
    logic        advance;
    logic        issue;
    logic        consume;

    logic [15:0] magnitude_x;
    logic [15:0] magnitude_y;
    logic [15:0] angle_y;
    logic [CORDIC_STAGES-1:0] in_flight;
    logic        rotated_valid_x;
    logic        rotated_valid_y;
    logic signed [16:0] offset_x;
    logic signed [16:0] offset_y;
    logic signed [16:0] unused_sine_x;
    logic signed [16:0] unused_cosine_y;

    logic        target_valid;
    logic [15:0] target_x;
    logic [15:0] target_y;

    function automatic logic [15:0] saturate(input logic [15:0] center, input logic signed [16:0] offset);
        logic signed [17:0] sum;
        sum = signed'({2'b00, center}) + 18'(offset);
        if (sum < 0) begin
            return 16'h0000;
        end else if (sum > 18'sd65535) begin
            return 16'hFFFF;
        end
        return sum[15:0];
    endfunction

    // the pipeline stalls as a whole while a target waits at its output
    assign advance = !target_valid || consume;
    assign issue = advance && issue_left != '0;
    assign consume = phase == PHASE_STEPS || (phase == PHASE_FILL && target_valid && step_count == '0);

    // phase accumulators
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator_a <= '0;
            accumulator_b <= '0;
            issue_left <= '0;
        end else if (clear) begin
            accumulator_a <= '0;
            accumulator_b <= '0;
            issue_left <= '0;
        end else if (launch) begin
            accumulator_a <= a_start;
            accumulator_b <= b_start;
            issue_left <= step_count == '0 ? 20'd1 : step_count;
        end else if (issue) begin
            accumulator_a <= accumulator_a + a_step;
            accumulator_b <= accumulator_b + b_step;
            issue_left <= issue_left - 20'd1;
        end
    end

    // targets
    assign magnitude_x = traj_mode ? {1'b0, amplitude_x} : accumulator_b[23:8];
    assign magnitude_y = traj_mode ? {1'b0, amplitude_y} : accumulator_b[23:8];
    assign angle_y = traj_mode ? accumulator_b[23:8] : accumulator_a[23:8];

    grd_cordic #(
        .STAGE_ITERATIONS(CORDIC_STAGE_ITERATIONS)
    ) u_cordic_x (
        .clk(clk),
        .rst_n(rst_n),
        .enable(advance),
        .in_valid(issue),
        .magnitude(magnitude_x),
        .angle(accumulator_a[23:8]),
        .out_valid(rotated_valid_x),
        .out_x(offset_x),
        .out_y(unused_sine_x)
    );

    grd_cordic #(
        .STAGE_ITERATIONS(CORDIC_STAGE_ITERATIONS)
    ) u_cordic_y (
        .clk(clk),
        .rst_n(rst_n),
        .enable(advance),
        .in_valid(issue),
        .magnitude(magnitude_y),
        .angle(angle_y),
        .out_valid(rotated_valid_y),
        .out_x(unused_cosine_y),
        .out_y(offset_y)
    );

    // The CORDIC valid bits have no synchronous clear, so a clear can leave a stale target in the
    // CORDIC. It is masked by this count of issues in flight, which the clear empties.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= '0;
            target_valid <= 1'b0;
        end else if (clear) begin
            in_flight <= '0;
            target_valid <= 1'b0;
        end else if (advance) begin
            in_flight <= CORDIC_STAGES'({in_flight, issue});
            target_valid <= in_flight[CORDIC_STAGES-1] && rotated_valid_x && rotated_valid_y;
        end
    end

    // A simulation that starts with the reset net low resets the flops only at the first edge,
    // so the check waits for the generator to leave reset. Only the check reads the reset here.
    /* verilator lint_off SYNCASYNCNET */
    issue_count_matches_cordic: assert property (
        @(posedge clk) disable iff (!rst_n) in_flight[CORDIC_STAGES-1] |-> rotated_valid_x && rotated_valid_y
    );
    /* verilator lint_on SYNCASYNCNET */

    always_ff @(posedge clk) begin
        if (advance) begin
            target_x <= saturate(center_x, offset_x);
            target_y <= saturate(center_y, offset_y);
        end
    end

    // field sequence
    assign emit = phase == PHASE_LEAD_IN || phase == PHASE_STEPS || phase == PHASE_FLYBACK;
    assign step = phase == PHASE_STEPS;
    assign last_step = step && steps_left == 20'd1;
    assign lead_in_end = phase == PHASE_LEAD_IN && at_target;
    assign flyback_end = phase == PHASE_FLYBACK && at_target;
    assign clamp_target_x = step ? target_x : first_x;
    assign clamp_target_y = step ? target_y : first_y;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            steps_left <= '0;
            first_x <= '0;
            first_y <= '0;
        end else if (clear) begin
            phase <= PHASE_IDLE;
            steps_left <= '0;
            first_x <= '0;
            first_y <= '0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (launch) begin
                        phase <= PHASE_FILL;
                    end
                end
                PHASE_FILL: begin
                    if (target_valid) begin
                        first_x <= target_x;
                        first_y <= target_y;
                        phase <= PHASE_LEAD_IN;
                    end
                end
                PHASE_LEAD_IN: begin
                    if (at_target) begin
                        steps_left <= step_count;
                        phase <= step_count == '0 ? PHASE_FLYBACK : PHASE_STEPS;
                    end
                end
                PHASE_STEPS: begin
                    steps_left <= steps_left - 20'd1;
                    if (last_step) begin
                        phase <= PHASE_FLYBACK;
                    end
                end
                PHASE_FLYBACK: begin
                    if (at_target) begin
                        phase <= PHASE_IDLE;
                    end
                end
                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

endmodule
