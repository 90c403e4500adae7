module grd_deflect_pipe (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] code_x,
    input  logic [15:0] code_y,
    input  logic        strobe,

    output logic [15:0] deflect_x,
    output logic [15:0] deflect_y,
    output logic        deflect_strobe
);

    localparam int STAGES = 3;

    logic [15:0] stage_x [STAGES];
    logic [15:0] stage_y [STAGES];
    logic        stage_strobe [STAGES];

    // three hops carry the codes along the strip to the east port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < STAGES; s++) begin
                stage_x[s] <= 16'h8000;
                stage_y[s] <= 16'h8000;
                stage_strobe[s] <= 1'b0;
            end
            deflect_x <= 16'h8000;
            deflect_y <= 16'h8000;
            deflect_strobe <= 1'b0;
        end else begin
            stage_x[0] <= code_x;
            stage_y[0] <= code_y;
            stage_strobe[0] <= strobe;
            for (int s = 1; s < STAGES; s++) begin
                stage_x[s] <= stage_x[s-1];
                stage_y[s] <= stage_y[s-1];
                stage_strobe[s] <= stage_strobe[s-1];
            end
            deflect_x <= stage_x[STAGES-1];
            deflect_y <= stage_y[STAGES-1];
            deflect_strobe <= stage_strobe[STAGES-1];
        end
    end

endmodule
