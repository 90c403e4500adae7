module grd_bank_accumulator (
    input  logic        clk,
    input  logic        rst_n,
    output logic        ready,

    input  logic        op_valid,
    input  logic [9:0]  op_address,
    input  logic [31:0] op_addend,
    input  logic        op_clear,

    output logic        result_valid,
    output logic [31:0] result,
    output logic        saturated
);

    logic [9:0]  clear_address;

    logic        issue_valid;
    logic        issue_clear;
    logic [9:0]  issue_address;
    logic [31:0] issue_addend;

    logic        read_valid;
    logic        read_clear;
    logic [9:0]  read_address;
    logic [31:0] read_addend;
    logic [31:0] read_data;

    logic        add_valid;
    logic        add_clear;
    logic [9:0]  add_address;
    logic [31:0] add_addend;
    logic [31:0] add_read_data;
    logic        forward_write;
    logic        forward_last;
    logic        forward_older;
    logic [31:0] add_base;
    logic [32:0] add_sum;
    logic        add_overflow;

    logic        write_valid;
    logic        write_clear;
    logic [9:0]  write_address;
    logic [31:0] write_value;
    logic        store_enable;
    logic [9:0]  store_address;
    logic [31:0] store_data;

    logic        last_valid;
    logic [9:0]  last_address;
    logic [31:0] last_data;
    logic [31:0] older_data;

    // post-reset clear
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
            clear_address <= 10'd0;
        end else if (!ready) begin
            clear_address <= clear_address + 10'd1;
            if (&clear_address) begin
                ready <= 1'b1;
            end
        end
    end

    // valid pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            read_valid <= 1'b0;
            add_valid <= 1'b0;
            write_valid <= 1'b0;
            last_valid <= 1'b0;
            forward_write <= 1'b0;
            forward_last <= 1'b0;
            forward_older <= 1'b0;
            saturated <= 1'b0;
        end else begin
            issue_valid <= op_valid & ready;
            read_valid <= issue_valid;
            add_valid <= read_valid;
            write_valid <= add_valid;
            last_valid <= write_valid;

            // compare a stage early, against the operations that will be one stage on
            forward_write <= add_valid & (add_address == read_address);
            forward_last <= write_valid & (write_address == read_address);
            forward_older <= last_valid & (last_address == read_address);

            saturated <= add_valid & ~add_clear & add_overflow;
        end
    end

    // stage 1, address to port a
    always_ff @(posedge clk) begin
        issue_clear <= op_clear;
        issue_address <= op_address;
        issue_addend <= op_addend;
    end

    grd_sram_1024x32 u_sram (
        .clk           (clk),
        .read_enable   (issue_valid),
        .read_address  (issue_address),
        .read_data     (read_data),
        .write_enable  (store_enable),
        .write_address (store_address),
        .write_data    (store_data)
    );

    // stage 2, read data straight into its register
    always_ff @(posedge clk) begin
        read_clear <= issue_clear;
        read_address <= issue_address;
        read_addend <= issue_addend;

        add_clear <= read_clear;
        add_address <= read_address;
        add_addend <= read_addend;
        add_read_data <= read_data;
    end

    // stage 3, forward and add
    // a port b write to the word on the edge of its read leaves the read data
    // undefined, so the three newest sums are taken from the pipeline instead
    assign add_base = forward_write ? store_data :
                      forward_last  ? last_data :
                      forward_older ? older_data :
                                      add_read_data;
    assign add_sum = {1'b0, add_base} + {1'b0, add_addend};
    assign add_overflow = add_sum[32];

    always_ff @(posedge clk) begin
        write_clear <= add_clear;
        write_address <= add_address;
        if (add_clear) begin
            write_value <= add_base;
        end else if (add_overflow) begin
            write_value <= 32'hFFFF_FFFF;
        end else begin
            write_value <= add_sum[31:0];
        end
    end

    // stage 4, write through port b
    assign store_enable = write_valid | ~ready;
    assign store_address = ready ? write_address : clear_address;
    assign store_data = (write_clear | ~ready) ? 32'd0 : write_value;

    assign result_valid = write_valid & write_clear;
    assign result = write_value;

    // sums written one and two edges ago
    always_ff @(posedge clk) begin
        last_address <= write_address;
        last_data <= store_data;
        older_data <= last_data;
    end

endmodule
