module grd_top #(
    parameter int KERNEL_PHASES = 8
) (
    input  logic        core_clk,
    input  logic        rst_n,
    output logic        ctrl_phase,

    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [11:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [11:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    input  logic        sample_clk,
    input  logic [63:0] sample_data,
    input  logic        sample_valid,
    output logic [15:0] deflect_x,
    output logic [15:0] deflect_y,
    output logic        deflect_strobe,

    input  logic        pixel_clk,
    output logic [63:0] pix_data,
    output logic        pix_valid,
    output logic        pix_last,
    input  logic        pix_ready,

    input  logic        scan_enable,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic        ctrl_clk;
    logic        core_rst_n;
    logic        ctrl_rst_n;
    logic        sample_rst_n;
    logic        deflect_rst_n;
    logic        sample_clear;
    logic        sample_core_rst_n;
    logic        pixel_rst_n;
    logic        pixel_core_rst_n;
    logic        sample_reset_in_n;
    logic        pixel_reset_in_n;
    logic        sample_alive;
    logic        pixel_alive;

    logic        start_request;
    logic [3:0]  part_enable;
    logic [3:0]  soft_reset_partition;
    logic        soft_reset_sample;
    logic        soft_reset_pixel;
    logic        traj_mode;
    logic [19:0] step_count;
    logic [4:0]  pair_delay;
    logic [15:0] slew_limit;
    logic [15:0] center_x;
    logic [15:0] center_y;
    logic [14:0] amplitude_x;
    logic [14:0] amplitude_y;
    logic [23:0] a_start;
    logic [23:0] a_step;
    logic [23:0] b_start;
    logic [23:0] b_step;
    logic [KERNEL_PHASES*32-1:0] kernel_x;
    logic [KERNEL_PHASES*32-1:0] kernel_y;
    logic [31:0] status;
    logic [31:0] field_status;
    logic        kernel_locked;

    logic        field_traj_mode;
    logic [19:0] field_step_count;
    logic [4:0]  field_pair_delay;
    logic [15:0] field_slew_limit;
    logic [15:0] field_center_x;
    logic [15:0] field_center_y;
    logic [14:0] field_amplitude_x;
    logic [14:0] field_amplitude_y;
    logic [23:0] field_a_start;
    logic [23:0] field_a_step;
    logic [23:0] field_b_start;
    logic [23:0] field_b_step;
    logic        start_toggle;
    logic        done_toggle;
    logic        sample_idle;

    logic        sample_write_enable;
    logic [96:0] sample_write_data;
    logic        sample_write_full;
    logic [3:0]  unused_sample_pointer;
    logic [3:0]  unused_scan_in;
    logic        sample_read_enable;
    logic [96:0] sample_read_data;
    logic        sample_read_empty;

    logic        pixel_write_enable;
    logic [64:0] pixel_write_data;
    logic        unused_pixel_full;
    logic [5:0]  pixel_read_pointer;
    logic        pixel_read_enable;
    logic [64:0] pixel_read_data;
    logic        pixel_read_empty;

    logic        kernel_accept;
    logic        kernel_discard;
    logic        kernel_busy;
    logic        kernel_end_taken;
    logic        kernel_end_done;
    logic        row_valid;
    logic [3:0]  row_bank_enable;
    logic [39:0] row_address;
    logic [63:0] row_weight;
    logic [63:0] row_sample;

    logic        drain_start;
    logic        drain_discard;
    logic [3:0]  drain_start_lanes;
    logic        drain_issuing;
    logic        drain_active;
    logic [3:0]  drain_lanes;
    logic        drain_finished;
    logic        drain_finished_aborted;
    logic [3:0]  drain_op_valid;
    logic [9:0]  drain_op_address;
    logic        drain_valid;
    logic [11:0] drain_addr;
    logic [17:0] drain_recip;
    logic [5:0]  drain_shift;

    logic [3:0]   weight_ready;
    logic [3:0]   weight_result_valid;
    logic [127:0] weight_result;
    logic [3:0]   weight_saturated;

    logic [3:0]  field_lanes;
    logic [3:0]  lane_removed;
    logic [3:0]  lane_ready;
    logic [3:0]  lane_ready_raw;
    logic [3:0]  lane_saturated;
    logic [3:0]  lane_pixel_valid;
    logic [63:0] lane_pixel;
    logic [3:0]       partition_clk;
    logic [3:0]       partition_rst_n;
    logic [3:0][3:0]  acc_bank_en;
    logic [3:0][39:0] acc_addr;
    logic [3:0][63:0] acc_weight;
    logic [3:0][15:0] acc_sample;
    logic [3:0]       part_drain_valid;
    logic [3:0][11:0] part_drain_addr;
    logic [3:0][17:0] part_drain_recip;
    logic [3:0][5:0]  part_drain_shift;
    logic [3:0]       drain_pixel_valid;
    logic [3:0][15:0] drain_pixel;
    logic [3:0]       part_ready;
    logic [3:0]       part_saturated;

    // clocks and resets
    grd_clock_divider u_clock_divider (
        .core_clk   (core_clk),
        .rst_n      (core_rst_n),
        .scan_mode  (scan_mode),
        .ctrl_clk   (ctrl_clk),
        .ctrl_phase (ctrl_phase)
    );

    // The soft reset bits are scan flops, so in test mode the synchronizers take rst_n alone and
    // shifting cannot clear them.
    assign sample_reset_in_n = scan_mode ? rst_n : rst_n & ~soft_reset_sample;
    assign pixel_reset_in_n = scan_mode ? rst_n : rst_n & ~soft_reset_pixel;

    grd_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .async_rst_n (rst_n),
        .test_rst_n  (rst_n),
        .scan_mode   (scan_mode),
        .rst_n_out   (core_rst_n)
    );

    grd_reset_sync u_ctrl_reset_sync (
        .clk         (ctrl_clk),
        .async_rst_n (rst_n),
        .test_rst_n  (rst_n),
        .scan_mode   (scan_mode),
        .rst_n_out   (ctrl_rst_n)
    );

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

    // The generator is cleared synchronously by the sample soft reset instead, because it feeds
    // the clamp register, which the soft reset leaves running.
    grd_pulse_sync u_sample_clear_sync (
        .clk       (sample_clk),
        .rst_n     (deflect_rst_n),
        .request   (soft_reset_sample),
        .scan_mode (scan_mode),
        .caught    (sample_clear)
    );

    grd_reset_sync u_sample_core_reset_sync (
        .clk         (core_clk),
        .async_rst_n (sample_reset_in_n),
        .test_rst_n  (rst_n),
        .scan_mode   (scan_mode),
        .rst_n_out   (sample_core_rst_n)
    );

    grd_reset_sync u_pixel_reset_sync (
        .clk         (pixel_clk),
        .async_rst_n (pixel_reset_in_n),
        .test_rst_n  (rst_n),
        .scan_mode   (scan_mode),
        .rst_n_out   (pixel_rst_n)
    );

    grd_reset_sync u_pixel_core_reset_sync (
        .clk         (core_clk),
        .async_rst_n (pixel_reset_in_n),
        .test_rst_n  (rst_n),
        .scan_mode   (scan_mode),
        .rst_n_out   (pixel_core_rst_n)
    );

    // Each of these is high once its domain is out of reset, and is read by
    // the core through a synchronizer instead of the reset net itself. The
    // sample side also waits for the end of the generator's clear, which acts
    // two edges after the sample reset has released the FIFO's write side;
    // until it rises the sample FIFO takes no write. The generator's field
    // handshake also runs on through those edges: its done toggle may change
    // there, which the core reads only to end sample_busy, already low after
    // the reset, and a start caught before the reset is cleared by the clear
    // before the trajectory emits. The core starts no field before it sees
    // this flag.
    always_ff @(posedge sample_clk or negedge sample_rst_n) begin
        if (!sample_rst_n) begin
            sample_alive <= 1'b0;
        end else begin
            sample_alive <= !sample_clear;
        end
    end

    always_ff @(posedge pixel_clk or negedge pixel_rst_n) begin
        if (!pixel_rst_n) begin
            pixel_alive <= 1'b0;
        end else begin
            pixel_alive <= 1'b1;
        end
    end

    // registers
    grd_regs #(
        .KERNEL_PHASES (KERNEL_PHASES)
    ) u_regs (
        .ctrl_clk             (ctrl_clk),
        .ctrl_rst_n           (ctrl_rst_n),
        .axi_awvalid          (axi_awvalid),
        .axi_awready          (axi_awready),
        .axi_awaddr           (axi_awaddr),
        .axi_wvalid           (axi_wvalid),
        .axi_wready           (axi_wready),
        .axi_wdata            (axi_wdata),
        .axi_wstrb            (axi_wstrb),
        .axi_bvalid           (axi_bvalid),
        .axi_bready           (axi_bready),
        .axi_bresp            (axi_bresp),
        .axi_arvalid          (axi_arvalid),
        .axi_arready          (axi_arready),
        .axi_araddr           (axi_araddr),
        .axi_rvalid           (axi_rvalid),
        .axi_rready           (axi_rready),
        .axi_rdata            (axi_rdata),
        .axi_rresp            (axi_rresp),
        .start_toggle         (start_request),
        .part_enable          (part_enable),
        .soft_reset_partition (soft_reset_partition),
        .soft_reset_sample    (soft_reset_sample),
        .soft_reset_pixel     (soft_reset_pixel),
        .traj_mode            (traj_mode),
        .step_count           (step_count),
        .pair_delay           (pair_delay),
        .slew_limit           (slew_limit),
        .center_x             (center_x),
        .center_y             (center_y),
        .amplitude_x          (amplitude_x),
        .amplitude_y          (amplitude_y),
        .a_start              (a_start),
        .a_step               (a_step),
        .b_start              (b_start),
        .b_step               (b_step),
        .kernel_x             (kernel_x),
        .kernel_y             (kernel_y),
        .status               (status),
        .field_status         (field_status),
        .kernel_locked        (kernel_locked)
    );

    // sample side
    grd_sample_domain u_sample_domain (
        .sample_clk        (sample_clk),
        .sample_rst_n      (sample_rst_n),
        .deflect_rst_n     (deflect_rst_n),
        .generator_clear   (sample_clear),
        .write_allowed     (sample_alive),
        .sample_data       (sample_data),
        .sample_valid      (sample_valid),
        .deflect_x         (deflect_x),
        .deflect_y         (deflect_y),
        .deflect_strobe    (deflect_strobe),
        .field_traj_mode   (field_traj_mode),
        .field_step_count  (field_step_count),
        .field_pair_delay  (field_pair_delay),
        .field_slew_limit  (field_slew_limit),
        .field_center_x    (field_center_x),
        .field_center_y    (field_center_y),
        .field_amplitude_x (field_amplitude_x),
        .field_amplitude_y (field_amplitude_y),
        .field_a_start     (field_a_start),
        .field_a_step      (field_a_step),
        .field_b_start     (field_b_start),
        .field_b_step      (field_b_step),
        .start_toggle      (start_toggle),
        .done_toggle       (done_toggle),
        .idle              (sample_idle),
        .fifo_write_enable (sample_write_enable),
        .fifo_write_data   (sample_write_data),
        .fifo_write_full   (sample_write_full)
    );

    grd_async_fifo #(
        .WIDTH        (97),
        .ADDRESS_BITS (3)
    ) u_sample_fifo (
        .write_clk          (sample_clk),
        .write_rst_n        (sample_rst_n),
        .write_enable       (sample_write_enable),
        .write_data         (sample_write_data),
        .write_full         (sample_write_full),
        .write_read_pointer (unused_sample_pointer),
        .read_clk           (core_clk),
        .read_rst_n         (sample_core_rst_n),
        .read_enable        (sample_read_enable),
        .read_data          (sample_read_data),
        .read_empty         (sample_read_empty)
    );

    // core
    grd_field_control u_field_control (
        .clk                    (core_clk),
        .rst_n                  (core_rst_n),
        .sample_rst_n           (sample_core_rst_n),
        .pixel_rst_n            (pixel_core_rst_n),
        .start_request          (start_request),
        .part_enable            (part_enable),
        .lane_ready             (lane_ready),
        .lane_removed           (lane_removed),
        .lane_saturated         (lane_saturated),
        .weight_ready           (weight_ready),
        .weight_saturated       (weight_saturated),
        .sample_side_ready      (sample_alive),
        .sample_idle            (sample_idle),
        .done_toggle            (done_toggle),
        .start_toggle           (start_toggle),
        .pixel_side_ready       (pixel_alive),
        .traj_mode              (traj_mode),
        .step_count             (step_count),
        .pair_delay             (pair_delay),
        .slew_limit             (slew_limit),
        .center_x               (center_x),
        .center_y               (center_y),
        .amplitude_x            (amplitude_x),
        .amplitude_y            (amplitude_y),
        .a_start                (a_start),
        .a_step                 (a_step),
        .b_start                (b_start),
        .b_step                 (b_step),
        .field_traj_mode        (field_traj_mode),
        .field_step_count       (field_step_count),
        .field_pair_delay       (field_pair_delay),
        .field_slew_limit       (field_slew_limit),
        .field_center_x         (field_center_x),
        .field_center_y         (field_center_y),
        .field_amplitude_x      (field_amplitude_x),
        .field_amplitude_y      (field_amplitude_y),
        .field_a_start          (field_a_start),
        .field_a_step           (field_a_step),
        .field_b_start          (field_b_start),
        .field_b_step           (field_b_step),
        .kernel_accept          (kernel_accept),
        .kernel_discard         (kernel_discard),
        .kernel_busy            (kernel_busy),
        .kernel_end_taken       (kernel_end_taken),
        .kernel_end_done        (kernel_end_done),
        .lanes                  (field_lanes),
        .drain_start            (drain_start),
        .drain_discard          (drain_discard),
        .drain_lanes            (drain_start_lanes),
        .drain_issuing          (drain_issuing),
        .drain_active           (drain_active),
        .drain_finished         (drain_finished),
        .drain_finished_aborted (drain_finished_aborted),
        .drain_finished_lanes   (drain_lanes),
        .status                 (status),
        .field_status           (field_status),
        .kernel_locked          (kernel_locked)
    );

    grd_kernel #(
        .KERNEL_PHASES (KERNEL_PHASES)
    ) u_kernel (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .accept           (kernel_accept),
        .discard          (kernel_discard),
        .busy             (kernel_busy),
        .end_taken        (kernel_end_taken),
        .end_done         (kernel_end_done),
        .fifo_read_enable (sample_read_enable),
        .fifo_read_data   (sample_read_data),
        .fifo_read_empty  (sample_read_empty),
        .kernel_x         (kernel_x),
        .kernel_y         (kernel_y),
        .row_valid        (row_valid),
        .row_bank_enable  (row_bank_enable),
        .row_address      (row_address),
        .row_weight       (row_weight),
        .row_sample       (row_sample)
    );

    grd_drain u_drain (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .pixel_rst_n         (pixel_core_rst_n),
        .start               (drain_start),
        .start_discard       (drain_discard),
        .start_lanes         (drain_start_lanes),
        .lane_removed        (lane_removed),
        .issuing             (drain_issuing),
        .active              (drain_active),
        .lanes               (drain_lanes),
        .finished            (drain_finished),
        .finished_aborted    (drain_finished_aborted),
        .weight_op_valid     (drain_op_valid),
        .weight_op_address   (drain_op_address),
        .weight_result_valid (weight_result_valid),
        .weight_result       (weight_result),
        .drain_valid         (drain_valid),
        .drain_addr          (drain_addr),
        .drain_recip         (drain_recip),
        .drain_shift         (drain_shift),
        .lane_pixel_valid    (lane_pixel_valid),
        .lane_pixel          (lane_pixel),
        .read_pointer        (pixel_read_pointer),
        .fifo_write_enable   (pixel_write_enable),
        .fifo_write_data     (pixel_write_data)
    );

    // weight sums
    grd_bank_accumulator u_weight_bank0 (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .ready        (weight_ready[0]),
        .op_valid     ((row_valid & row_bank_enable[0]) | drain_op_valid[0]),
        .op_address   (drain_op_valid[0] ? drain_op_address : row_address[9:0]),
        .op_addend    ({16'd0, row_weight[15:0]}),
        .op_clear     (drain_op_valid[0]),
        .result_valid (weight_result_valid[0]),
        .result       (weight_result[31:0]),
        .saturated    (weight_saturated[0])
    );

    grd_bank_accumulator u_weight_bank1 (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .ready        (weight_ready[1]),
        .op_valid     ((row_valid & row_bank_enable[1]) | drain_op_valid[1]),
        .op_address   (drain_op_valid[1] ? drain_op_address : row_address[19:10]),
        .op_addend    ({16'd0, row_weight[31:16]}),
        .op_clear     (drain_op_valid[1]),
        .result_valid (weight_result_valid[1]),
        .result       (weight_result[63:32]),
        .saturated    (weight_saturated[1])
    );

    grd_bank_accumulator u_weight_bank2 (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .ready        (weight_ready[2]),
        .op_valid     ((row_valid & row_bank_enable[2]) | drain_op_valid[2]),
        .op_address   (drain_op_valid[2] ? drain_op_address : row_address[29:20]),
        .op_addend    ({16'd0, row_weight[47:32]}),
        .op_clear     (drain_op_valid[2]),
        .result_valid (weight_result_valid[2]),
        .result       (weight_result[95:64]),
        .saturated    (weight_saturated[2])
    );

    grd_bank_accumulator u_weight_bank3 (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .ready        (weight_ready[3]),
        .op_valid     ((row_valid & row_bank_enable[3]) | drain_op_valid[3]),
        .op_address   (drain_op_valid[3] ? drain_op_address : row_address[39:30]),
        .op_addend    ({16'd0, row_weight[63:48]}),
        .op_clear     (drain_op_valid[3]),
        .result_valid (weight_result_valid[3]),
        .result       (weight_result[127:96]),
        .saturated    (weight_saturated[3])
    );

    // partitions
    assign lane_ready = lane_ready_raw & ~lane_removed;

    grd_partition_control u_partition_control0 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .test_rst_n      (rst_n),
        .scan_mode       (scan_mode),
        .enable          (part_enable[0]),
        .soft_reset      (soft_reset_partition[0]),
        .gated_clk       (partition_clk[0]),
        .partition_rst_n (partition_rst_n[0]),
        .lane_removed    (lane_removed[0])
    );

    grd_partition_edge u_partition_edge0 (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .row_enable        (row_valid & field_lanes[0] & ~lane_removed[0]),
        .row_bank_enable   (row_bank_enable),
        .row_address       (row_address),
        .row_weight        (row_weight),
        .row_sample        (row_sample[15:0]),
        .drain_enable      (drain_lanes[0] & ~lane_removed[0]),
        .drain_valid_in    (drain_valid),
        .drain_addr_in     (drain_addr),
        .drain_recip_in    (drain_recip),
        .drain_shift_in    (drain_shift),
        .lane_pixel_valid  (lane_pixel_valid[0]),
        .lane_pixel        (lane_pixel[15:0]),
        .lane_ready        (lane_ready_raw[0]),
        .lane_saturated    (lane_saturated[0]),
        .acc_bank_en       (acc_bank_en[0]),
        .acc_addr          (acc_addr[0]),
        .acc_weight        (acc_weight[0]),
        .acc_sample        (acc_sample[0]),
        .drain_valid       (part_drain_valid[0]),
        .drain_addr        (part_drain_addr[0]),
        .drain_recip       (part_drain_recip[0]),
        .drain_shift       (part_drain_shift[0]),
        .drain_pixel_valid (drain_pixel_valid[0]),
        .drain_pixel       (drain_pixel[0]),
        .part_ready        (part_ready[0]),
        .part_saturated    (part_saturated[0])
    );

    grd_partition u_partition0 (
        .core_clk          (partition_clk[0]),
        .rst_n             (partition_rst_n[0]),
        .acc_bank_en       (acc_bank_en[0]),
        .acc_addr          (acc_addr[0]),
        .acc_weight        (acc_weight[0]),
        .acc_sample        (acc_sample[0]),
        .drain_valid       (part_drain_valid[0]),
        .drain_addr        (part_drain_addr[0]),
        .drain_recip       (part_drain_recip[0]),
        .drain_shift       (part_drain_shift[0]),
        .drain_pixel_valid (drain_pixel_valid[0]),
        .drain_pixel       (drain_pixel[0]),
        .part_ready        (part_ready[0]),
        .part_saturated    (part_saturated[0]),
        .scan_enable       (scan_enable),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in[0]),
        .scan_out          (scan_out[0])
    );

    grd_partition_control u_partition_control1 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .test_rst_n      (rst_n),
        .scan_mode       (scan_mode),
        .enable          (part_enable[1]),
        .soft_reset      (soft_reset_partition[1]),
        .gated_clk       (partition_clk[1]),
        .partition_rst_n (partition_rst_n[1]),
        .lane_removed    (lane_removed[1])
    );

    grd_partition_edge u_partition_edge1 (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .row_enable        (row_valid & field_lanes[1] & ~lane_removed[1]),
        .row_bank_enable   (row_bank_enable),
        .row_address       (row_address),
        .row_weight        (row_weight),
        .row_sample        (row_sample[31:16]),
        .drain_enable      (drain_lanes[1] & ~lane_removed[1]),
        .drain_valid_in    (drain_valid),
        .drain_addr_in     (drain_addr),
        .drain_recip_in    (drain_recip),
        .drain_shift_in    (drain_shift),
        .lane_pixel_valid  (lane_pixel_valid[1]),
        .lane_pixel        (lane_pixel[31:16]),
        .lane_ready        (lane_ready_raw[1]),
        .lane_saturated    (lane_saturated[1]),
        .acc_bank_en       (acc_bank_en[1]),
        .acc_addr          (acc_addr[1]),
        .acc_weight        (acc_weight[1]),
        .acc_sample        (acc_sample[1]),
        .drain_valid       (part_drain_valid[1]),
        .drain_addr        (part_drain_addr[1]),
        .drain_recip       (part_drain_recip[1]),
        .drain_shift       (part_drain_shift[1]),
        .drain_pixel_valid (drain_pixel_valid[1]),
        .drain_pixel       (drain_pixel[1]),
        .part_ready        (part_ready[1]),
        .part_saturated    (part_saturated[1])
    );

    grd_partition u_partition1 (
        .core_clk          (partition_clk[1]),
        .rst_n             (partition_rst_n[1]),
        .acc_bank_en       (acc_bank_en[1]),
        .acc_addr          (acc_addr[1]),
        .acc_weight        (acc_weight[1]),
        .acc_sample        (acc_sample[1]),
        .drain_valid       (part_drain_valid[1]),
        .drain_addr        (part_drain_addr[1]),
        .drain_recip       (part_drain_recip[1]),
        .drain_shift       (part_drain_shift[1]),
        .drain_pixel_valid (drain_pixel_valid[1]),
        .drain_pixel       (drain_pixel[1]),
        .part_ready        (part_ready[1]),
        .part_saturated    (part_saturated[1]),
        .scan_enable       (scan_enable),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in[1]),
        .scan_out          (scan_out[1])
    );

    grd_partition_control u_partition_control2 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .test_rst_n      (rst_n),
        .scan_mode       (scan_mode),
        .enable          (part_enable[2]),
        .soft_reset      (soft_reset_partition[2]),
        .gated_clk       (partition_clk[2]),
        .partition_rst_n (partition_rst_n[2]),
        .lane_removed    (lane_removed[2])
    );

    grd_partition_edge u_partition_edge2 (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .row_enable        (row_valid & field_lanes[2] & ~lane_removed[2]),
        .row_bank_enable   (row_bank_enable),
        .row_address       (row_address),
        .row_weight        (row_weight),
        .row_sample        (row_sample[47:32]),
        .drain_enable      (drain_lanes[2] & ~lane_removed[2]),
        .drain_valid_in    (drain_valid),
        .drain_addr_in     (drain_addr),
        .drain_recip_in    (drain_recip),
        .drain_shift_in    (drain_shift),
        .lane_pixel_valid  (lane_pixel_valid[2]),
        .lane_pixel        (lane_pixel[47:32]),
        .lane_ready        (lane_ready_raw[2]),
        .lane_saturated    (lane_saturated[2]),
        .acc_bank_en       (acc_bank_en[2]),
        .acc_addr          (acc_addr[2]),
        .acc_weight        (acc_weight[2]),
        .acc_sample        (acc_sample[2]),
        .drain_valid       (part_drain_valid[2]),
        .drain_addr        (part_drain_addr[2]),
        .drain_recip       (part_drain_recip[2]),
        .drain_shift       (part_drain_shift[2]),
        .drain_pixel_valid (drain_pixel_valid[2]),
        .drain_pixel       (drain_pixel[2]),
        .part_ready        (part_ready[2]),
        .part_saturated    (part_saturated[2])
    );

    grd_partition u_partition2 (
        .core_clk          (partition_clk[2]),
        .rst_n             (partition_rst_n[2]),
        .acc_bank_en       (acc_bank_en[2]),
        .acc_addr          (acc_addr[2]),
        .acc_weight        (acc_weight[2]),
        .acc_sample        (acc_sample[2]),
        .drain_valid       (part_drain_valid[2]),
        .drain_addr        (part_drain_addr[2]),
        .drain_recip       (part_drain_recip[2]),
        .drain_shift       (part_drain_shift[2]),
        .drain_pixel_valid (drain_pixel_valid[2]),
        .drain_pixel       (drain_pixel[2]),
        .part_ready        (part_ready[2]),
        .part_saturated    (part_saturated[2]),
        .scan_enable       (scan_enable),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in[2]),
        .scan_out          (scan_out[2])
    );

    grd_partition_control u_partition_control3 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .test_rst_n      (rst_n),
        .scan_mode       (scan_mode),
        .enable          (part_enable[3]),
        .soft_reset      (soft_reset_partition[3]),
        .gated_clk       (partition_clk[3]),
        .partition_rst_n (partition_rst_n[3]),
        .lane_removed    (lane_removed[3])
    );

    grd_partition_edge u_partition_edge3 (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .row_enable        (row_valid & field_lanes[3] & ~lane_removed[3]),
        .row_bank_enable   (row_bank_enable),
        .row_address       (row_address),
        .row_weight        (row_weight),
        .row_sample        (row_sample[63:48]),
        .drain_enable      (drain_lanes[3] & ~lane_removed[3]),
        .drain_valid_in    (drain_valid),
        .drain_addr_in     (drain_addr),
        .drain_recip_in    (drain_recip),
        .drain_shift_in    (drain_shift),
        .lane_pixel_valid  (lane_pixel_valid[3]),
        .lane_pixel        (lane_pixel[63:48]),
        .lane_ready        (lane_ready_raw[3]),
        .lane_saturated    (lane_saturated[3]),
        .acc_bank_en       (acc_bank_en[3]),
        .acc_addr          (acc_addr[3]),
        .acc_weight        (acc_weight[3]),
        .acc_sample        (acc_sample[3]),
        .drain_valid       (part_drain_valid[3]),
        .drain_addr        (part_drain_addr[3]),
        .drain_recip       (part_drain_recip[3]),
        .drain_shift       (part_drain_shift[3]),
        .drain_pixel_valid (drain_pixel_valid[3]),
        .drain_pixel       (drain_pixel[3]),
        .part_ready        (part_ready[3]),
        .part_saturated    (part_saturated[3])
    );

    grd_partition u_partition3 (
        .core_clk          (partition_clk[3]),
        .rst_n             (partition_rst_n[3]),
        .acc_bank_en       (acc_bank_en[3]),
        .acc_addr          (acc_addr[3]),
        .acc_weight        (acc_weight[3]),
        .acc_sample        (acc_sample[3]),
        .drain_valid       (part_drain_valid[3]),
        .drain_addr        (part_drain_addr[3]),
        .drain_recip       (part_drain_recip[3]),
        .drain_shift       (part_drain_shift[3]),
        .drain_pixel_valid (drain_pixel_valid[3]),
        .drain_pixel       (drain_pixel[3]),
        .part_ready        (part_ready[3]),
        .part_saturated    (part_saturated[3]),
        .scan_enable       (scan_enable),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in[3]),
        .scan_out          (scan_out[3])
    );

    // pixel side
    grd_async_fifo #(
        .WIDTH        (65),
        .ADDRESS_BITS (5)
    ) u_pixel_fifo (
        .write_clk          (core_clk),
        .write_rst_n        (pixel_core_rst_n),
        .write_enable       (pixel_write_enable),
        .write_data         (pixel_write_data),
        .write_full         (unused_pixel_full),
        .write_read_pointer (pixel_read_pointer),
        .read_clk           (pixel_clk),
        .read_rst_n         (pixel_rst_n),
        .read_enable        (pixel_read_enable),
        .read_data          (pixel_read_data),
        .read_empty         (pixel_read_empty)
    );

    grd_pixel_port u_pixel_port (
        .pixel_clk        (pixel_clk),
        .pixel_rst_n      (pixel_rst_n),
        .fifo_read_enable (pixel_read_enable),
        .fifo_read_data   (pixel_read_data),
        .fifo_read_empty  (pixel_read_empty),
        .pix_data         (pix_data),
        .pix_valid        (pix_valid),
        .pix_last         (pix_last),
        .pix_ready        (pix_ready)
    );

    // the flow stitches chains 4 to 7
    assign scan_out[7:4] = 4'd0;
    assign unused_scan_in = scan_in[7:4];

endmodule
