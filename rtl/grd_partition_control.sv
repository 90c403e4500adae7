module grd_partition_control (
    input  logic clk,
    input  logic rst_n,
    input  logic test_rst_n,
    input  logic scan_mode,

    input  logic enable,
    input  logic soft_reset,

    output logic gated_clk,
    output logic partition_rst_n,
    output logic lane_removed
);

    logic       clock_enable;
    logic       reset_request_n;
    logic       settling;
    logic [1:0] settle_count;

    // Both transitions wait 4 cycles with the clock running and the request
    // asserted, before the clock stops or before the request is released.
    assign settling = clock_enable && !reset_request_n && !(enable && soft_reset);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clock_enable <= 1'b0;
            reset_request_n <= 1'b0;
            settle_count <= 2'd0;
        end else begin
            if (settling) begin
                settle_count <= settle_count + 2'd1;
            end else begin
                settle_count <= 2'd0;
            end

            if (enable) begin
                clock_enable <= 1'b1;
            end else if (settling && settle_count == 2'd3) begin
                clock_enable <= 1'b0;
            end

            if (!enable || soft_reset) begin
                reset_request_n <= 1'b0;
            end else if (settling && settle_count == 2'd3) begin
                reset_request_n <= 1'b1;
            end
        end
    end

    grd_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    assign partition_rst_n = scan_mode ? test_rst_n : reset_request_n;
    assign lane_removed = !reset_request_n;

endmodule
