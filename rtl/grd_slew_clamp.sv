module grd_slew_clamp (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        load,
    input  logic [15:0] target_x,
    input  logic [15:0] target_y,
    input  logic [15:0] slew_limit,
    output logic        at_target,

    output logic [15:0] code_x,
    output logic [15:0] code_y,
    output logic        strobe
);

    logic [15:0] next_x;
    logic [15:0] next_y;
    logic        reach_x;
    logic        reach_y;

    function automatic logic [16:0] step_toward(
        input logic [15:0] target,
        input logic [15:0] code,
        input logic [15:0] limit
    );
        logic signed [16:0] distance;
        logic signed [16:0] bound;
        logic [15:0]        moved;
        logic               reached;
        distance = signed'({1'b0, target}) - signed'({1'b0, code});
        bound = signed'({1'b0, limit});
        if (limit == '0 || (distance <= bound && distance >= -bound)) begin
            moved = target;
            reached = 1'b1;
        end else if (distance > bound) begin
            moved = code + limit;
            reached = 1'b0;
        end else begin
            moved = code - limit;
            reached = 1'b0;
        end
        return {reached, moved};
    endfunction

    assign {reach_x, next_x} = step_toward(target_x, code_x, slew_limit);
    assign {reach_y, next_y} = step_toward(target_y, code_y, slew_limit);
    assign at_target = reach_x && reach_y;

    // last code is held through a sample soft reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_x <= 16'h8000;
            code_y <= 16'h8000;
            strobe <= 1'b0;
        end else begin
            strobe <= load;
            if (load) begin
                code_x <= next_x;
                code_y <= next_y;
            end
        end
    end

endmodule
