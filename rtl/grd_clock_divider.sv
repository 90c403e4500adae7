module grd_clock_divider (
    input  logic core_clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic ctrl_clk,
    output logic ctrl_phase
);

    logic divider_q;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            divider_q <= 1'b0;
        end else begin
            divider_q <= ~divider_q;
        end
    end

    // The first core cycle after reset release ends on a rising edge of
    // ctrl_clk, so the phase flag resets high.
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_phase <= 1'b1;
        end else begin
            ctrl_phase <= divider_q;
        end
    end

    grd_clock_mux u_ctrl_clock_mux (
        .clk0    (divider_q),
        .clk1    (core_clk),
        .select  (scan_mode),
        .clk_out (ctrl_clk)
    );

endmodule
