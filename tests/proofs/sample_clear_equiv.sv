// The reset synchronizers of the sample and deflection domains and the sample clear synchronizer,
// wired as in grd_top, with the original synchronizer beside a changed copy. Every register that
// takes sample_clear is reset by deflect_rst_n or sample_rst_n, so the two tops are equal when
// the copies agree while deflect_rst_n is high and sample_rst_n is never high without it.
module sample_clear_equiv (
    input logic sample_clk,
    input logic rst_n,
    input logic soft_reset_sample,
    input logic scan_mode
);

    logic sample_reset_in_n;
    logic sample_rst_n;
    logic deflect_rst_n;
    logic caught;
    logic caught_changed;

    assign sample_reset_in_n = scan_mode ? rst_n : rst_n & ~soft_reset_sample;

    grd_reset_sync u_sample_reset_sync (
        .clk         (sample_clk),
        .async_rst_n (sample_reset_in_n),
        .test_rst_n  (rst_n),
        .scan_mode   (scan_mode),
        .rst_n_out   (sample_rst_n)
    );

    grd_reset_sync u_deflect_reset_sync (
        .clk         (sample_clk),
        .async_rst_n (rst_n),
        .test_rst_n  (rst_n),
        .scan_mode   (scan_mode),
        .rst_n_out   (deflect_rst_n)
    );

    grd_pulse_sync u_original (
        .clk       (sample_clk),
        .rst_n     (deflect_rst_n),
        .request   (soft_reset_sample),
        .scan_mode (scan_mode),
        .caught    (caught)
    );

    grd_pulse_sync_changed u_changed (
        .clk       (sample_clk),
        .rst_n     (deflect_rst_n),
        .request   (soft_reset_sample),
        .scan_mode (scan_mode),
        .caught    (caught_changed)
    );

`ifdef FUNCTIONAL
    always_comb begin
        assume (!scan_mode);
    end
`endif

    always_comb begin
        if (deflect_rst_n) begin
            assert (caught == caught_changed);
        end
        if (sample_rst_n) begin
            assert (deflect_rst_n);
        end
    end

endmodule
