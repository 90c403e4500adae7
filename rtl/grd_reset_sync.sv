module grd_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_rst_n,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic meta;
    logic synced;

    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            meta <= 1'b0;
            synced <= 1'b0;
        end else begin
            meta <= 1'b1;
            synced <= meta;
        end
    end

    assign rst_n_out = scan_mode ? test_rst_n : synced;

endmodule
