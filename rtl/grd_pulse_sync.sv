module grd_pulse_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic request,
    input  logic scan_mode,
    output logic caught
);

    logic request_n;
    logic meta_n;
    logic held_n;

    // The first stage is held at its active value while the request is high, so a request is
    // kept while clk is stopped. The hold is gated off in test mode, where the request comes
    // from a scan flop and must not reach an asynchronous pin.
    assign request_n = ~(request & ~scan_mode);

    always_ff @(posedge clk or negedge request_n) begin
        if (!request_n) begin
            meta_n <= 1'b0;
        end else begin
            meta_n <= 1'b1;
        end
    end

    // The first stage's set is asynchronous to clk, so two more stages resolve it. Only the last
    // drives the synchronous clear, so the clear never changes between edges.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_n <= 1'b1;
            caught <= 1'b0;
        end else begin
            held_n <= meta_n;
            caught <= !held_n;
        end
    end

endmodule
