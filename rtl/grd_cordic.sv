module grd_cordic #(
    parameter int STAGE_ITERATIONS = 7
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               enable,

    input  logic               in_valid,
    input  logic [15:0]        magnitude,
    input  logic [15:0]        angle,

    output logic               out_valid,
    output logic signed [16:0] out_x,
    output logic signed [16:0] out_y
);

    localparam int ITERATIONS = 14;
    localparam int STAGES = ITERATIONS / STAGE_ITERATIONS;
    localparam logic [15:0] MAGNITUDE_LIMIT = 16'd19897;
    localparam logic signed [17:0] ARCTANGENT [ITERATIONS] = '{
        18'sd32768, 18'sd19344, 18'sd10221, 18'sd5188, 18'sd2604, 18'sd1303, 18'sd652,
        18'sd326, 18'sd163, 18'sd81, 18'sd41, 18'sd20, 18'sd10, 18'sd5
    };

    logic [15:0]        limited;
    logic signed [19:0] scaled;
    logic [1:0]         quadrant;
    logic [15:0]        residual;
    logic signed [19:0] start_x;
    logic signed [19:0] start_y;

    logic signed [17:0] start_z;

    logic               stage_valid [STAGES];
    logic signed [19:0] stage_x [STAGES];
    logic signed [19:0] stage_y [STAGES];
    logic signed [17:0] stage_z [STAGES];
    logic signed [19:0] next_x [STAGES];
    logic signed [19:0] next_y [STAGES];
    logic signed [17:0] next_z [STAGES];

    // quadrant start
    assign limited = magnitude > MAGNITUDE_LIMIT ? MAGNITUDE_LIMIT : magnitude;
    assign scaled = signed'({1'b0, limited, 3'b000});
    assign quadrant = 2'((angle + 16'h2000) >> 14);
    assign residual = angle - {quadrant, 14'd0};
    assign start_z = signed'({residual, 2'b00});

    always_comb begin
        case (quadrant)
            2'd0: begin
                start_x = scaled;
                start_y = '0;
            end
            2'd1: begin
                start_x = '0;
                start_y = scaled;
            end
            2'd2: begin
                start_x = -scaled;
                start_y = '0;
            end
            default: begin
                start_x = '0;
                start_y = -scaled;
            end
        endcase
    end

    // rotations
    always_comb begin
        for (int s = 0; s < STAGES; s++) begin
            logic signed [19:0] x;
            logic signed [19:0] y;
            logic signed [19:0] x_shifted;
            logic signed [19:0] y_shifted;
            logic signed [17:0] z;
            x = s == 0 ? start_x : stage_x[s-1];
            y = s == 0 ? start_y : stage_y[s-1];
            z = s == 0 ? start_z : stage_z[s-1];
            for (int j = 0; j < STAGE_ITERATIONS; j++) begin
                x_shifted = x >>> (s * STAGE_ITERATIONS + j);
                y_shifted = y >>> (s * STAGE_ITERATIONS + j);
                if (z >= 0) begin
                    x = x - y_shifted;
                    y = y + x_shifted;
                    z = z - ARCTANGENT[s * STAGE_ITERATIONS + j];
                end else begin
                    x = x + y_shifted;
                    y = y - x_shifted;
                    z = z + ARCTANGENT[s * STAGE_ITERATIONS + j];
                end
            end
            next_x[s] = x;
            next_y[s] = y;
            next_z[s] = z;
        end
    end

    always_ff @(posedge clk) begin
        if (enable) begin
            for (int s = 0; s < STAGES; s++) begin
                stage_x[s] <= next_x[s];
                stage_y[s] <= next_y[s];
                stage_z[s] <= next_z[s];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < STAGES; s++) begin
                stage_valid[s] <= 1'b0;
            end
        end else if (enable) begin
            stage_valid[0] <= in_valid;
            for (int s = 1; s < STAGES; s++) begin
                stage_valid[s] <= stage_valid[s-1];
            end
        end
    end

    assign out_valid = stage_valid[STAGES-1];
    assign out_x = 17'(stage_x[STAGES-1] >>> 3);
    assign out_y = 17'(stage_y[STAGES-1] >>> 3);

endmodule
