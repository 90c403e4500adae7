module grd_pixel_port (
    input  logic        pixel_clk,
    input  logic        pixel_rst_n,

    output logic        fifo_read_enable,
    input  logic [64:0] fifo_read_data,
    input  logic        fifo_read_empty,

    output logic [63:0] pix_data,
    output logic        pix_valid,
    output logic        pix_last,
    input  logic        pix_ready
);

    logic        skid_valid;
    logic [63:0] skid_data;
    logic        skid_last;
    logic        output_free;

    // the pop depends on registers only, pix_ready just steers the two buffers
    assign fifo_read_enable = !fifo_read_empty && !skid_valid;
    assign output_free = !pix_valid || pix_ready;

    always_ff @(posedge pixel_clk or negedge pixel_rst_n) begin
        if (!pixel_rst_n) begin
            pix_valid <= 1'b0;
            pix_data <= '0;
            pix_last <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_free) begin
            if (skid_valid) begin
                pix_valid <= 1'b1;
                pix_data <= skid_data;
                pix_last <= skid_last;
                skid_valid <= 1'b0;
            end else if (fifo_read_enable) begin
                pix_valid <= 1'b1;
                pix_data <= fifo_read_data[63:0];
                pix_last <= fifo_read_data[64];
            end else begin
                pix_valid <= 1'b0;
            end
        end else if (fifo_read_enable) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge pixel_clk) begin
        if (!output_free && fifo_read_enable) begin
            skid_data <= fifo_read_data[63:0];
            skid_last <= fifo_read_data[64];
        end
    end

endmodule
