module grd_async_fifo #(
    parameter int WIDTH = 8,
    parameter int ADDRESS_BITS = 3
) (
    input  logic                  write_clk,
    input  logic                  write_rst_n,
    input  logic                  write_enable,
    input  logic [WIDTH-1:0]      write_data,
    output logic                  write_full,
    output logic [ADDRESS_BITS:0] write_read_pointer,

    input  logic                  read_clk,
    input  logic                  read_rst_n,
    input  logic                  read_enable,
    output logic [WIDTH-1:0]      read_data,
    output logic                  read_empty
);

    localparam int DEPTH = 2 ** ADDRESS_BITS;
    localparam logic [ADDRESS_BITS:0] FULL_FLIP = (ADDRESS_BITS + 1)'(3) << (ADDRESS_BITS - 1);

    logic [WIDTH-1:0]      storage [DEPTH];

    logic [ADDRESS_BITS:0] write_binary;
    logic [ADDRESS_BITS:0] write_gray;
    logic [ADDRESS_BITS:0] write_binary_next;
    logic [ADDRESS_BITS:0] write_gray_next;
    logic [ADDRESS_BITS:0] write_read_gray;
    logic                  write_push;

    logic [ADDRESS_BITS:0] read_binary;
    logic [ADDRESS_BITS:0] read_gray;
    logic [ADDRESS_BITS:0] read_binary_next;
    logic [ADDRESS_BITS:0] read_gray_next;
    logic [ADDRESS_BITS:0] read_write_gray;
    logic                  read_pop;

    // write side
    assign write_push = write_enable && !write_full;
    assign write_binary_next = write_binary + {{ADDRESS_BITS{1'b0}}, write_push};
    assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= '0;
            write_gray <= '0;
            write_full <= 1'b0;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
            write_full <= write_gray_next == (write_read_gray ^ FULL_FLIP);
        end
    end

    // the entry settles here well before its pointer reaches the read side
    always_ff @(posedge write_clk) begin
        if (write_push) begin
            storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
        end
    end

    grd_sync #(
        .WIDTH(ADDRESS_BITS + 1)
    ) u_read_pointer_sync (
        .clk(write_clk),
        .rst_n(write_rst_n),
        .d(read_gray),
        .q(write_read_gray)
    );

    always_comb begin
        write_read_pointer[ADDRESS_BITS] = write_read_gray[ADDRESS_BITS];
        for (int i = ADDRESS_BITS - 1; i >= 0; i--) begin
            write_read_pointer[i] = write_read_pointer[i+1] ^ write_read_gray[i];
        end
    end

    // read side
    assign read_pop = read_enable && !read_empty;
    assign read_binary_next = read_binary + {{ADDRESS_BITS{1'b0}}, read_pop};
    assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= '0;
            read_gray <= '0;
            read_empty <= 1'b1;
        end else begin
            read_binary <= read_binary_next;
            read_gray <= read_gray_next;
            read_empty <= read_gray_next == read_write_gray;
        end
    end

    grd_sync #(
        .WIDTH(ADDRESS_BITS + 1)
    ) u_write_pointer_sync (
        .clk(read_clk),
        .rst_n(read_rst_n),
        .d(write_gray),
        .q(read_write_gray)
    );

    assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

endmodule
