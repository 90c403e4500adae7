module grd_regs #(
    parameter int KERNEL_PHASES = 8
) (
    input  logic                       ctrl_clk,
    input  logic                       ctrl_rst_n,

    input  logic                       axi_awvalid,
    output logic                       axi_awready,
    input  logic [11:0]                axi_awaddr,
    input  logic                       axi_wvalid,
    output logic                       axi_wready,
    input  logic [31:0]                axi_wdata,
    input  logic [3:0]                 axi_wstrb,
    output logic                       axi_bvalid,
    input  logic                       axi_bready,
    output logic [1:0]                 axi_bresp,
    input  logic                       axi_arvalid,
    output logic                       axi_arready,
    input  logic [11:0]                axi_araddr,
    output logic                       axi_rvalid,
    input  logic                       axi_rready,
    output logic [31:0]                axi_rdata,
    output logic [1:0]                 axi_rresp,

    output logic                       start_toggle,
    output logic [3:0]                 part_enable,
    output logic [3:0]                 soft_reset_partition,
    output logic                       soft_reset_sample,
    output logic                       soft_reset_pixel,
    output logic                       traj_mode,
    output logic [19:0]                step_count,
    output logic [4:0]                 pair_delay,
    output logic [15:0]                slew_limit,
    output logic [15:0]                center_x,
    output logic [15:0]                center_y,
    output logic [14:0]                amplitude_x,
    output logic [14:0]                amplitude_y,
    output logic [23:0]                a_start,
    output logic [23:0]                a_step,
    output logic [23:0]                b_start,
    output logic [23:0]                b_step,
    output logic [KERNEL_PHASES*32-1:0] kernel_x,
    output logic [KERNEL_PHASES*32-1:0] kernel_y,

    input  logic [31:0]                status,
    input  logic [31:0]                field_status,
    input  logic                       kernel_locked
);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    localparam logic [9:0] WORD_ID = 10'h000;
    localparam logic [9:0] WORD_CONTROL = 10'h001;
    localparam logic [9:0] WORD_STATUS = 10'h002;
    localparam logic [9:0] WORD_FIELD_STATUS = 10'h003;
    localparam logic [9:0] WORD_PART_ENABLE = 10'h004;
    localparam logic [9:0] WORD_SOFT_RESET = 10'h005;
    localparam logic [9:0] WORD_TRAJ_MODE = 10'h008;
    localparam logic [9:0] WORD_STEP_COUNT = 10'h009;
    localparam logic [9:0] WORD_PAIR_DELAY = 10'h00A;
    localparam logic [9:0] WORD_SLEW_LIMIT = 10'h00B;
    localparam logic [9:0] WORD_CENTER = 10'h00C;
    localparam logic [9:0] WORD_AMPLITUDE = 10'h00D;
    localparam logic [9:0] WORD_A_START = 10'h00E;
    localparam logic [9:0] WORD_A_STEP = 10'h00F;
    localparam logic [9:0] WORD_B_START = 10'h010;
    localparam logic [9:0] WORD_B_STEP = 10'h011;
    localparam logic [3:0] PAGE_KERNEL_X = 4'h4;
    localparam logic [3:0] PAGE_KERNEL_Y = 4'h5;

    localparam logic [31:0] ID_VALUE = {16'h4752, 8'(KERNEL_PHASES), 8'h01};

    logic        request_idle;
    logic        take_write;
    logic        take_read;
    logic        write_accept;

    logic [9:0]  request_word;
    logic [31:0] request_data;
    logic [3:0]  request_strobe;

    logic [3:0]  unused_byte_address;

    logic [31:0] strobe_mask;
    logic [31:0] write_value;

    logic        kernel_x_hit;
    logic        kernel_y_hit;
    logic [5:0]  kernel_phase;
    logic        kernel_valid;
    logic        register_hit;
    logic        write_error;

    logic [31:0] read_value;
    logic [31:0] kernel_x_word;
    logic [31:0] kernel_y_word;

    // handshake
    assign request_idle = !write_accept && !axi_bvalid && !axi_arready && !axi_rvalid;
    assign take_write = request_idle && axi_awvalid && axi_wvalid;
    assign take_read = request_idle && !(axi_awvalid && axi_wvalid) && axi_arvalid;

    assign axi_awready = write_accept;
    assign axi_wready = write_accept;

    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            write_accept <= 1'b0;
            axi_bvalid <= 1'b0;
            axi_arready <= 1'b0;
            axi_rvalid <= 1'b0;
        end else begin
            write_accept <= take_write;
            axi_arready <= take_read;
            if (write_accept) begin
                axi_bvalid <= 1'b1;
            end else if (axi_bready) begin
                axi_bvalid <= 1'b0;
            end
            if (axi_arready) begin
                axi_rvalid <= 1'b1;
            end else if (axi_rready) begin
                axi_rvalid <= 1'b0;
            end
        end
    end

    // the request is held stable while its valid is high, so it is taken a cycle before the handshake
    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            request_word <= '0;
            request_data <= '0;
            request_strobe <= '0;
        end else if (take_write) begin
            request_word <= axi_awaddr[11:2];
            request_data <= axi_wdata;
            request_strobe <= axi_wstrb;
        end else if (take_read) begin
            request_word <= axi_araddr[11:2];
        end
    end

    // byte offsets within a word are ignored, the strobes select the bytes
    assign unused_byte_address = {axi_awaddr[1:0], axi_araddr[1:0]};

    // decode
    assign kernel_x_hit = request_word[9:6] == PAGE_KERNEL_X;
    assign kernel_y_hit = request_word[9:6] == PAGE_KERNEL_Y;
    assign kernel_phase = request_word[5:0];
    assign kernel_valid = (kernel_x_hit || kernel_y_hit) && 32'(kernel_phase) < KERNEL_PHASES;

    always_comb begin
        case (request_word)
            WORD_ID,
            WORD_CONTROL,
            WORD_STATUS,
            WORD_FIELD_STATUS,
            WORD_PART_ENABLE,
            WORD_SOFT_RESET,
            WORD_TRAJ_MODE,
            WORD_STEP_COUNT,
            WORD_PAIR_DELAY,
            WORD_SLEW_LIMIT,
            WORD_CENTER,
            WORD_AMPLITUDE,
            WORD_A_START,
            WORD_A_STEP,
            WORD_B_START,
            WORD_B_STEP: register_hit = 1'b1;
            default: register_hit = kernel_valid;
        endcase
    end

    assign write_error = !register_hit || (kernel_valid && kernel_locked);
    assign write_value = (read_value & ~strobe_mask) | (request_data & strobe_mask);

    // write
    assign strobe_mask = {{8{request_strobe[3]}}, {8{request_strobe[2]}},
                          {8{request_strobe[1]}}, {8{request_strobe[0]}}};

    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            axi_bresp <= RESP_OKAY;
            start_toggle <= 1'b0;
            part_enable <= 4'hF;
            soft_reset_partition <= '0;
            soft_reset_sample <= 1'b0;
            soft_reset_pixel <= 1'b0;
            traj_mode <= 1'b0;
            step_count <= '0;
            pair_delay <= '0;
            slew_limit <= '0;
            center_x <= '0;
            center_y <= '0;
            amplitude_x <= '0;
            amplitude_y <= '0;
            a_start <= '0;
            a_step <= '0;
            b_start <= '0;
            b_step <= '0;
            kernel_x <= '0;
            kernel_y <= '0;
        end else if (write_accept) begin
            axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
            if (!write_error) begin
                case (request_word)
                    WORD_CONTROL: begin
                        if (request_strobe[0] && request_data[0]) begin
                            start_toggle <= !start_toggle;
                        end
                    end
                    WORD_PART_ENABLE: begin
                        part_enable <= write_value[3:0];
                    end
                    WORD_SOFT_RESET: begin
                        soft_reset_partition <= write_value[3:0];
                        soft_reset_sample <= write_value[4];
                        soft_reset_pixel <= write_value[5];
                    end
                    WORD_TRAJ_MODE: begin
                        traj_mode <= write_value[0];
                    end
                    WORD_STEP_COUNT: begin
                        step_count <= write_value[19:0];
                    end
                    WORD_PAIR_DELAY: begin
                        pair_delay <= write_value[4:0];
                    end
                    WORD_SLEW_LIMIT: begin
                        slew_limit <= write_value[15:0];
                    end
                    WORD_CENTER: begin
                        center_x <= write_value[15:0];
                        center_y <= write_value[31:16];
                    end
                    WORD_AMPLITUDE: begin
                        amplitude_x <= write_value[14:0];
                        amplitude_y <= write_value[30:16];
                    end
                    WORD_A_START: begin
                        a_start <= write_value[23:0];
                    end
                    WORD_A_STEP: begin
                        a_step <= write_value[23:0];
                    end
                    WORD_B_START: begin
                        b_start <= write_value[23:0];
                    end
                    WORD_B_STEP: begin
                        b_step <= write_value[23:0];
                    end
                    default: begin
                        for (int k = 0; k < KERNEL_PHASES; k++) begin
                            if (kernel_x_hit && kernel_phase == 6'(k)) begin
                                kernel_x[32*k +: 32] <= write_value;
                            end
                            if (kernel_y_hit && kernel_phase == 6'(k)) begin
                                kernel_y[32*k +: 32] <= write_value;
                            end
                        end
                    end
                endcase
            end
        end
    end

    // read
    always_comb begin
        kernel_x_word = '0;
        kernel_y_word = '0;
        for (int k = 0; k < KERNEL_PHASES; k++) begin
            if (kernel_phase == 6'(k)) begin
                kernel_x_word = kernel_x[32*k +: 32];
                kernel_y_word = kernel_y[32*k +: 32];
            end
        end
    end

    always_comb begin
        case (request_word)
            WORD_ID: read_value = ID_VALUE;
            WORD_STATUS: read_value = status;
            WORD_FIELD_STATUS: read_value = field_status;
            WORD_PART_ENABLE: read_value = {28'd0, part_enable};
            WORD_SOFT_RESET: read_value = {26'd0, soft_reset_pixel, soft_reset_sample, soft_reset_partition};
            WORD_TRAJ_MODE: read_value = {31'd0, traj_mode};
            WORD_STEP_COUNT: read_value = {12'd0, step_count};
            WORD_PAIR_DELAY: read_value = {27'd0, pair_delay};
            WORD_SLEW_LIMIT: read_value = {16'd0, slew_limit};
            WORD_CENTER: read_value = {center_y, center_x};
            WORD_AMPLITUDE: read_value = {1'b0, amplitude_y, 1'b0, amplitude_x};
            WORD_A_START: read_value = {8'd0, a_start};
            WORD_A_STEP: read_value = {8'd0, a_step};
            WORD_B_START: read_value = {8'd0, b_start};
            WORD_B_STEP: read_value = {8'd0, b_step};
            default: begin
                if (kernel_valid && kernel_x_hit) begin
                    read_value = kernel_x_word;
                end else if (kernel_valid && kernel_y_hit) begin
                    read_value = kernel_y_word;
                end else begin
                    read_value = '0;
                end
            end
        endcase
    end

    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n) begin
            axi_rdata <= '0;
            axi_rresp <= RESP_OKAY;
        end else if (axi_arready) begin
            axi_rdata <= read_value;
            axi_rresp <= register_hit ? RESP_OKAY : RESP_SLVERR;
        end
    end

endmodule
