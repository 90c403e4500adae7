module grd_kernel #(
    parameter int KERNEL_PHASES = 8
) (
    input  logic                       clk,
    input  logic                       rst_n,

    input  logic                       accept,
    input  logic                       discard,
    output logic                       busy,
    output logic                       end_taken,
    output logic                       end_done,

    output logic                       fifo_read_enable,
    input  logic [96:0]                fifo_read_data,
    input  logic                       fifo_read_empty,

    input  logic [KERNEL_PHASES*32-1:0] kernel_x,
    input  logic [KERNEL_PHASES*32-1:0] kernel_y,

    output logic                       row_valid,
    output logic [3:0]                 row_bank_enable,
    output logic [39:0]                row_address,
    output logic [63:0]                row_weight,
    output logic [63:0]                row_sample
);

    localparam int PHASE_BITS = $clog2(KERNEL_PHASES);

    logic                  entry_valid;
    logic                  entry_end;
    logic                  entry_skip;
    logic [15:0]           entry_x;
    logic [15:0]           entry_y;
    logic [63:0]           entry_sample;
    logic                  entry_advance;

    logic                  phase_valid;
    logic                  phase_end;
    logic                  phase_skip;
    logic [PHASE_BITS-1:0] phase_x;
    logic [PHASE_BITS-1:0] phase_y;
    logic [5:0]            phase_index_x;
    logic [5:0]            phase_index_y;
    logic [63:0]           phase_sample;
    logic                  phase_advance;
    logic [14:0]           scaled_x;
    logic [14:0]           scaled_y;

    logic                  hold_valid;
    logic                  hold_end;
    logic                  hold_skip;
    logic [1:0]            hold_row;
    logic [3:0][7:0]       hold_tap_x;
    logic [3:0][7:0]       hold_tap_y;
    logic [3:0][4:0]       hold_group;
    logic [3:0]            hold_column_ok;
    logic [6:0]            hold_row_base;
    logic [63:0]           hold_sample;
    logic                  hold_free;
    logic [31:0]           table_x;
    logic [31:0]           table_y;
    logic [6:0]            column_base;
    logic [4:0]            group_base;

    logic                  select_valid;
    logic                  select_end;
    logic [3:0]            select_enable;
    logic [39:0]           select_address;
    logic [3:0][7:0]       select_tap_x;
    logic [7:0]            select_tap_y;
    logic [63:0]           select_sample;
    logic [6:0]            row_index;
    logic                  row_ok;

    // entry from the fifo
    assign entry_advance = !entry_valid || phase_advance;
    assign fifo_read_enable = accept && !fifo_read_empty && entry_advance;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            end_taken <= 1'b0;
        end else begin
            if (entry_advance) begin
                entry_valid <= fifo_read_enable;
            end
            end_taken <= fifo_read_enable && fifo_read_data[96];
        end
    end

    always_ff @(posedge clk) begin
        if (entry_advance) begin
            entry_end <= fifo_read_data[96];
            entry_skip <= fifo_read_data[96] || discard;
            entry_x <= fifo_read_data[95:80];
            entry_y <= fifo_read_data[79:64];
            entry_sample <= fifo_read_data[63:0];
        end
    end

    // kernel phases
    assign phase_advance = !phase_valid || hold_free;
    assign scaled_x = 15'(entry_x[9:0] * KERNEL_PHASES);
    assign scaled_y = 15'(entry_y[9:0] * KERNEL_PHASES);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_valid <= 1'b0;
        end else if (phase_advance) begin
            phase_valid <= entry_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (phase_advance) begin
            phase_end <= entry_end;
            phase_skip <= entry_skip;
            phase_x <= PHASE_BITS'(scaled_x >> 10);
            phase_y <= PHASE_BITS'(scaled_y >> 10);
            phase_index_x <= entry_x[15:10];
            phase_index_y <= entry_y[15:10];
            phase_sample <= entry_sample;
        end
    end

    // table lookup and bank rotation
    // Tap t covers column ix - 1 + t, so bank b takes tap (b - ix + 1) mod 4
    // and its column group moves up by one for the banks below the first tap.
    assign hold_free = !hold_valid || hold_skip || (hold_row == 2'd3);
    assign table_x = kernel_x[32*phase_x +: 32];
    assign table_y = kernel_y[32*phase_y +: 32];
    assign column_base = {1'b0, phase_index_x} - 7'd1;
    assign group_base = column_base[6:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            hold_row <= 2'd0;
        end else if (hold_free) begin
            hold_valid <= phase_valid;
            hold_row <= 2'd0;
        end else begin
            hold_row <= hold_row + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (hold_free) begin
            hold_end <= phase_end;
            hold_skip <= phase_skip;
            hold_row_base <= {1'b0, phase_index_y} - 7'd1;
            hold_sample <= phase_sample;
            for (int bank = 0; bank < 4; bank++) begin
                logic [1:0] tap;
                logic [4:0] group;

                tap = 2'(bank) - column_base[1:0];
                group = group_base + {4'd0, 2'(bank) < column_base[1:0]};
                hold_tap_x[bank] <= table_x[8*tap +: 8];
                hold_group[bank] <= group;
                hold_column_ok[bank] <= !group[4];
            end
            for (int row = 0; row < 4; row++) begin
                hold_tap_y[row] <= table_y[8*row +: 8];
            end
        end
    end

    // row select
    assign row_index = hold_row_base + {5'd0, hold_row};
    assign row_ok = !row_index[6];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_end <= 1'b0;
            select_enable <= 4'd0;
        end else begin
            select_valid <= hold_valid && !hold_skip;
            select_end <= hold_valid && hold_end;
            for (int bank = 0; bank < 4; bank++) begin
                select_enable[bank] <= hold_valid && !hold_skip && row_ok && hold_column_ok[bank];
            end
        end
    end

    always_ff @(posedge clk) begin
        select_tap_x <= hold_tap_x;
        select_tap_y <= hold_tap_y[hold_row];
        select_sample <= hold_sample;
        for (int bank = 0; bank < 4; bank++) begin
            select_address[10*bank +: 10] <= {row_index[5:0], hold_group[bank][3:0]};
        end
    end

    // weights
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            row_bank_enable <= 4'd0;
            end_done <= 1'b0;
        end else begin
            row_valid <= select_valid;
            row_bank_enable <= select_enable;
            end_done <= select_end;
        end
    end

    always_ff @(posedge clk) begin
        row_address <= select_address;
        row_sample <= select_sample;
        for (int bank = 0; bank < 4; bank++) begin
            row_weight[16*bank +: 16] <= select_tap_x[bank] * select_tap_y;
        end
    end

    assign busy = entry_valid || phase_valid || hold_valid || select_valid || select_end || row_valid;

endmodule
