module grd_position_delay (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic [4:0]  delay,

    input  logic        step,
    input  logic        last_step,
    input  logic [15:0] code_x,
    input  logic [15:0] code_y,

    output logic        tap_step,
    output logic        tap_last,
    output logic [15:0] tap_x,
    output logic [15:0] tap_y
);

    localparam int TAPS = 32;

    logic        line_step [TAPS];
    logic        line_last [TAPS];
    logic [15:0] line_x [1:TAPS-1];
    logic [15:0] line_y [1:TAPS-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int t = 0; t < TAPS; t++) begin
                line_step[t] <= 1'b0;
                line_last[t] <= 1'b0;
            end
        end else if (clear) begin
            for (int t = 0; t < TAPS; t++) begin
                line_step[t] <= 1'b0;
                line_last[t] <= 1'b0;
            end
        end else begin
            line_step[0] <= step;
            line_last[0] <= last_step;
            for (int t = 1; t < TAPS; t++) begin
                line_step[t] <= line_step[t-1];
                line_last[t] <= line_last[t-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        line_x[1] <= code_x;
        line_y[1] <= code_y;
        for (int t = 2; t < TAPS; t++) begin
            line_x[t] <= line_x[t-1];
            line_y[t] <= line_y[t-1];
        end
    end

    assign tap_step = line_step[delay];
    assign tap_last = line_last[delay];
    // tap 0 is the clamp register itself, whose tags load on the same edge
    assign tap_x = delay == '0 ? code_x : line_x[delay];
    assign tap_y = delay == '0 ? code_y : line_y[delay];

endmodule
