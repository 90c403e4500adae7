`timescale 1ns/1ps

module grd_top_tb;

  // must equal the design's default and model/grd_model.py
  localparam int KERNEL_PHASES = 8;

  localparam int MAX_RECORDS = 16;
  localparam int MAX_CODES = 16384;
  localparam int MAX_IMAGES = 10;
  localparam int PIXELS = 4096;
  localparam int AXI_TIMEOUT = 4000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FIELD_STATUS = 12'h00C;
  localparam logic [11:0] REG_PART_ENABLE = 12'h010;
  localparam logic [11:0] REG_SOFT_RESET = 12'h014;
  localparam logic [11:0] REG_TRAJ_MODE = 12'h020;
  localparam logic [11:0] REG_STEP_COUNT = 12'h024;
  localparam logic [11:0] REG_KERNEL_X = 12'h400;
  localparam logic [11:0] REG_KERNEL_Y = 12'h500;
  localparam logic [11:0] KERNEL_LAST = 12'(4 * (KERNEL_PHASES - 1));
  localparam logic [31:0] ID_VALUE = {16'h4752, 8'(KERNEL_PHASES), 8'h01};

  // implemented bits of TRAJ_MODE to B_STEP
  localparam logic [31:0] TRAJECTORY_MASKS [10] = '{32'h1, 32'hF_FFFF, 32'h1F, 32'hFFFF, 32'hFFFF_FFFF,
                                                    32'h7FFF_7FFF, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFF_FFFF,
                                                    32'hFF_FFFF};

  // record words
  localparam int W_STEPS = 1;
  localparam int W_PAIR_DELAY = 2;
  localparam int W_SLEW = 3;
  localparam int W_VALID_MODE = 10;
  localparam int W_BLANK = 11;
  localparam int W_IMAGE = 12;
  localparam int W_CODE_OFFSET = 13;
  localparam int W_CODE_COUNT = 14;
  localparam int W_LEAD_IN = 15;
  localparam int W_T0 = 16;
  localparam int W_FLYBACK = 17;
  localparam int W_START_KNOWN = 18;
  localparam int W_SATURATION = 19;
  localparam int W_SAMPLE_PERIOD = 21;
  localparam int W_ENTRIES = 22;
  localparam int W_KERNEL_PHASES = 23;
  localparam int W_KERNEL_X = 32;
  localparam int W_KERNEL_Y = W_KERNEL_X + KERNEL_PHASES;
  localparam int RECORD_WORDS = W_KERNEL_Y + KERNEL_PHASES;

  // lane expectations
  localparam int LANE_EITHER = 0;
  localparam int LANE_VALID = 1;
  localparam int LANE_INVALID = 2;

  // dut ports
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  bit          reset_acted = 1'b0;
  logic        ctrl_phase;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        sample_clk = 1'b0;
  logic [63:0] sample_data = '0;
  logic        sample_valid = 1'b0;
  logic [15:0] deflect_x;
  logic [15:0] deflect_y;
  logic        deflect_strobe;
  logic        pixel_clk = 1'b0;
  logic [63:0] pix_data;
  logic        pix_valid;
  logic        pix_last;
  logic        pix_ready = 1'b1;
  logic        scan_enable = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  grd_top dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .ctrl_phase     (ctrl_phase),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .sample_clk     (sample_clk),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .deflect_x      (deflect_x),
    .deflect_y      (deflect_y),
    .deflect_strobe (deflect_strobe),
    .pixel_clk      (pixel_clk),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_last       (pix_last),
    .pix_ready      (pix_ready),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run bookkeeping
  string test_name = "workload";
  int    errors = 0;
  int    seed = 1;
  bit [31:0] random_state = 32'h1234_5678;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random_next() % limit;
  endfunction

  // clocks
  real core_period = 10.0;
  real sample_half = 25.0;
  real pixel_half = 6.6665;
  bit  sample_run = 1'b1;
  bit  pixel_run = 1'b1;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    #0.37;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      if (!sample_run) begin
        wait (sample_run);
      end
      #(sample_half);
      sample_clk = 1'b1;
      #(sample_half);
      sample_clk = 1'b0;
    end
  end

  initial begin
    #1.93;
    forever begin
      if (!pixel_run) begin
        wait (pixel_run);
      end
      #(pixel_half);
      pixel_clk = 1'b1;
      #(pixel_half);
      pixel_clk = 1'b0;
    end
  end

  int sample_edges = 0;

  always @(posedge sample_clk) begin
    sample_edges++;
  end

  // expected results from model/make_cases.py
  logic [31:0] records [0:MAX_RECORDS*RECORD_WORDS-1];
  logic [31:0] codes [0:MAX_CODES-1];
  logic [63:0] images [0:MAX_IMAGES*PIXELS-1];

  function automatic logic [31:0] rec(input int index, input int word);
    return records[index * RECORD_WORDS + word];
  endfunction

  function automatic logic [63:0] expected_beat(input int index, input int pixel);
    return images[rec(index, W_IMAGE) * PIXELS + pixel];
  endfunction

  // detector
  int          detector_mode = 0;
  logic [31:0] detector_blank = '0;

  function automatic logic [63:0] specimen(input logic [15:0] x, input logic [15:0] y);
    logic [15:0] c1;
    logic [31:0] c3;
    if (x[13] ^ y[13]) begin
      c1 = 16'hFFFF;
    end else begin
      c1 = 16'(((32'(x) + 32'(y)) >> 4) & 32'h0FFF);
    end
    c3 = (32'(x) * 3) ^ (32'(y) * 5);
    return {c3[15:0], 16'hFFFF - y, c1, x};
  endfunction

  function automatic logic detector_valid(input logic [15:0] x, input logic [15:0] y);
    if (detector_mode[4] && {y, x} == detector_blank) begin
      return 1'b0;
    end
    if (detector_mode[1:0] == 1) begin
      return ((int'(x[5:0]) + 3 * int'(y[4:0])) % 5) != 0;
    end
    return 1'b1;
  endfunction

  always @(negedge sample_clk) begin
    sample_data <= specimen(deflect_x, deflect_y);
    sample_valid <= detector_valid(deflect_x, deflect_y);
  end

  // deflection monitor
  int        run_queue [$];
  int        run_record = 0;
  bit        in_run = 1'b0;
  bit        leading = 1'b0;
  int        run_length = 0;
  int        run_lead_in = 0;
  int        run_after_lead = 0;
  int        runs_started = 0;
  bit        cut_allowed = 1'b0;
  logic [15:0] port_x = 16'h8000;
  logic [15:0] port_y = 16'h8000;
  realtime   run_start_time = 0;
  realtime   first_step_time = 0;
  int        first_step_edge = 0;

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic logic [15:0] clamp_axis(input logic [15:0] last, input logic [15:0] goal, input int limit);
    int delta;
    delta = int'(goal) - int'(last);
    if (limit != 0 && delta > limit) begin
      delta = limit;
    end
    if (limit != 0 && delta < -limit) begin
      delta = -limit;
    end
    return 16'(int'(last) + delta);
  endfunction

  task automatic end_run(input string how);
    int steps;
    int flyback;
    steps = rec(run_record, W_STEPS);
    flyback = rec(run_record, W_FLYBACK);
    if (!cut_allowed && (leading || run_after_lead != steps + flyback)) begin
      fail($sformatf("field record %0d: strobe run %s after %0d codes (lead-in %0d), expected %0d + %0d + %0d",
                     run_record, how, run_length, run_lead_in, rec(run_record, W_LEAD_IN), steps, flyback));
    end
    in_run = 1'b0;
  endtask

  always @(negedge sample_clk) begin
    int limit;
    int steps;
    int index;
    logic [31:0] expected;
    logic [15:0] lead_x;
    logic [15:0] lead_y;
    if (reset_acted && !rst_n) begin
      if (deflect_strobe || deflect_x != 16'h8000 || deflect_y != 16'h8000) begin
        fail($sformatf("deflection %04x,%04x strobe %0d during rst_n", deflect_x, deflect_y, deflect_strobe));
      end
    end else if (reset_acted && deflect_strobe) begin
      if (!in_run) begin
        if (run_queue.size() == 0) begin
          fail($sformatf("strobe with no field started, code %04x,%04x", deflect_x, deflect_y));
          run_record = 0;
        end else begin
          run_record = run_queue.pop_front();
        end
        in_run = 1'b1;
        leading = 1'b1;
        run_length = 0;
        run_lead_in = 0;
        run_after_lead = 0;
        cut_allowed = 1'b0;
        runs_started++;
        run_start_time = $realtime;
      end
      limit = int'(rec(run_record, W_SLEW) & 32'hFFFF);
      steps = rec(run_record, W_STEPS);
      if (limit != 0 && (magnitude(int'(deflect_x) - int'(port_x)) > limit
                         || magnitude(int'(deflect_y) - int'(port_y)) > limit)) begin
        fail($sformatf("slew: %04x,%04x to %04x,%04x exceeds %0d", port_x, port_y, deflect_x, deflect_y, limit));
      end
      if (leading) begin
        expected = rec(run_record, W_T0);
        lead_x = clamp_axis(port_x, expected[15:0], limit);
        lead_y = clamp_axis(port_y, expected[31:16], limit);
        if ({deflect_y, deflect_x} != {lead_y, lead_x}) begin
          fail($sformatf("field record %0d lead-in code %0d: got %04x,%04x expected %04x,%04x",
                         run_record, run_length, deflect_x, deflect_y, lead_x, lead_y));
        end
        if (rec(run_record, W_START_KNOWN) != 0 && run_length < rec(run_record, W_CODE_COUNT)
            && {deflect_y, deflect_x} != codes[rec(run_record, W_CODE_OFFSET) + run_length]) begin
          fail($sformatf("field record %0d lead-in code %0d differs from the model", run_record, run_length));
        end
        run_lead_in++;
        if ({deflect_y, deflect_x} == expected) begin
          leading = 1'b0;
          if (rec(run_record, W_START_KNOWN) != 0 && run_lead_in != rec(run_record, W_LEAD_IN)) begin
            fail($sformatf("field record %0d lead-in of %0d codes, expected %0d", run_record, run_lead_in,
                           rec(run_record, W_LEAD_IN)));
          end
        end
      end else begin
        if (run_after_lead >= steps + int'(rec(run_record, W_FLYBACK))) begin
          fail($sformatf("field record %0d: code %04x,%04x after the flyback", run_record, deflect_x, deflect_y));
        end else begin
          index = rec(run_record, W_CODE_OFFSET) + rec(run_record, W_LEAD_IN) + run_after_lead;
          if ({deflect_y, deflect_x} != codes[index]) begin
            fail($sformatf("field record %0d code %0d after the lead-in: got %04x,%04x expected %04x,%04x",
                           run_record, run_after_lead, deflect_x, deflect_y, codes[index][15:0],
                           codes[index][31:16]));
          end
        end
        if (run_after_lead == 0) begin
          first_step_time = $realtime;
          first_step_edge = sample_edges;
        end
        run_after_lead++;
      end
      run_length++;
      port_x = deflect_x;
      port_y = deflect_y;
    end else if (reset_acted) begin
      if (in_run) begin
        end_run("ended");
      end
      if (deflect_x != port_x || deflect_y != port_y) begin
        fail($sformatf("deflection moved from %04x,%04x to %04x,%04x without a strobe", port_x, port_y,
                       deflect_x, deflect_y));
        port_x = deflect_x;
        port_y = deflect_y;
      end
    end
  end

  always @(negedge rst_n) begin
    if (in_run) begin
      end_run("cut by rst_n");
    end
    port_x = 16'h8000;
    port_y = 16'h8000;
  end

  // pixel port
  int          ready_low_percent = 0;
  bit          ready_hold_low = 1'b0;
  bit          hold_check = 1'b1;
  bit          beats_open = 1'b0;
  int          beat_count = 0;
  int          beat_record = 0;
  logic [63:0] beats [0:PIXELS-1];
  realtime     first_beat_time = 0;
  realtime     last_beat_time = 0;
  realtime     late_beat_time = 0;
  bit          stalled = 1'b0;
  logic [63:0] stalled_data;
  logic        stalled_last;
  int          stalls_seen = 0;

  always @(negedge pixel_clk) begin
    pix_ready <= !ready_hold_low && (ready_low_percent == 0 || random_below(100) >= ready_low_percent);
  end

  always @(posedge pixel_clk) begin
    if (stalled && hold_check && rst_n && reset_acted) begin
      if (!pix_valid || pix_data != stalled_data || pix_last != stalled_last) begin
        fail($sformatf("stalled beat %0d not held: valid %0d data %016x last %0d, was %016x last %0d", beat_count,
                       pix_valid, pix_data, pix_last, stalled_data, stalled_last));
      end
    end
    stalled = pix_valid && !pix_ready && rst_n && reset_acted;
    stalled_data = pix_data;
    stalled_last = pix_last;
    if (stalled) begin
      stalls_seen++;
    end
    if (pix_valid && pix_ready && rst_n && reset_acted) begin
      if (!beats_open) begin
        fail($sformatf("unexpected beat %016x last %0d", pix_data, pix_last));
      end else if (beat_count >= PIXELS) begin
        fail($sformatf("beat after pixel 4095: %016x", pix_data));
      end else begin
        beats[beat_count] = pix_data;
        if (pix_last != (beat_count == PIXELS - 1)) begin
          fail($sformatf("pix_last %0d on beat %0d", pix_last, beat_count));
        end
        if (beat_count == 0) begin
          first_beat_time = $realtime;
        end
        if (beat_count == PIXELS - 36) begin
          late_beat_time = $realtime;
        end
        if (pix_last) begin
          last_beat_time = $realtime;
        end
        beat_count++;
      end
    end
  end

  // AXI4-Lite master on ctrl_clk edges, which the core edges after ctrl_phase mark
  bit axi_busy = 1'b0;

  task automatic axi_acquire();
    while (axi_busy) begin
      @(negedge core_clk);
    end
    axi_busy = 1'b1;
  endtask

  task automatic axi_release();
    axi_busy = 1'b0;
  endtask

  // Idle address and data lines carry register addresses and random data,
  // which the slave must ignore while the valids are low.
  function automatic logic [11:0] idle_address();
    int unsigned pick;
    pick = random_below(16 + 2 * KERNEL_PHASES);
    if (pick < 16) begin
      return 12'h004 + 12'(4 * pick);
    end else if (pick < 16 + KERNEL_PHASES) begin
      return REG_KERNEL_X + 12'(4 * (pick - 16));
    end
    return REG_KERNEL_Y + 12'(4 * (pick - 16 - KERNEL_PHASES));
  endfunction

  task automatic idle_write_lines();
    axi_awaddr = idle_address();
    axi_wdata = random_next();
    axi_wstrb = 4'(random_next());
  endtask

  task automatic idle_read_lines();
    axi_araddr = idle_address();
  endtask

  // In test mode the control flops run on core_clk, so every core edge is a control edge, and
  // the master moves a quarter period after it instead of at the next falling edge.
  task automatic ctrl_edge_ahead();
    do begin
      @(negedge core_clk);
    end while (ctrl_phase !== 1'b1 && scan_mode !== 1'b1);
  endtask

  task automatic after_ctrl_edge();
    @(posedge core_clk);
    if (scan_mode === 1'b1) begin
      #(core_period / 4.0);
    end else begin
      @(negedge core_clk);
    end
  endtask

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               output logic [1:0] response);
    int count;
    axi_acquire();
    @(negedge core_clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobes;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    count = 0;
    forever begin
      ctrl_edge_ahead();
      if (axi_awready && axi_wready) begin
        break;
      end
      if (rst_n && axi_awready != axi_wready) begin
        fail($sformatf("write to %03x: awready %0d and wready %0d differ", address, axi_awready, axi_wready));
      end
      count++;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("write to %03x not accepted", address));
        break;
      end
    end
    after_ctrl_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    idle_write_lines();
    count = 0;
    forever begin
      ctrl_edge_ahead();
      if (axi_bvalid && axi_bready) begin
        break;
      end
      count++;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("write to %03x got no response", address));
        break;
      end
    end
    response = axi_bresp;
    after_ctrl_edge();
    axi_release();
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int count;
    axi_acquire();
    @(negedge core_clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    count = 0;
    forever begin
      ctrl_edge_ahead();
      if (axi_arready) begin
        break;
      end
      count++;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("read of %03x not accepted", address));
        break;
      end
    end
    after_ctrl_edge();
    axi_arvalid = 1'b0;
    idle_read_lines();
    count = 0;
    forever begin
      ctrl_edge_ahead();
      if (axi_rvalid && axi_rready) begin
        break;
      end
      count++;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("read of %03x got no data", address));
        break;
      end
    end
    data = axi_rdata;
    response = axi_rresp;
    after_ctrl_edge();
    axi_release();
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write_raw(address, data, 4'hF, response);
    if (response != OKAY) begin
      fail($sformatf("write of %08x to %03x: response %0d", data, address, response));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read_raw(address, data, response);
    if (response != OKAY) begin
      fail($sformatf("read of %03x: response %0d", address, response));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register %03x reads %08x, expected %08x", what, address, data, expected));
    end
  endtask

  // register shadows
  logic [31:0] kernel_x_loaded [0:KERNEL_PHASES-1];
  logic [31:0] kernel_y_loaded [0:KERNEL_PHASES-1];
  bit          kernels_known = 1'b0;
  logic [3:0]  part_enable = 4'hF;
  int          fields_done = 0;

  // registers after rst_n
  task automatic forget_registers();
    for (int k = 0; k < KERNEL_PHASES; k++) begin
      kernel_x_loaded[k] = '0;
      kernel_y_loaded[k] = '0;
    end
    kernels_known = 1'b1;
    part_enable = 4'hF;
    fields_done = 0;
  endtask

  // fields
  task automatic program_trajectory(input int index);
    for (int k = 0; k < 10; k++) begin
      write_reg(REG_TRAJ_MODE + 12'(4 * k), rec(index, k));
    end
  endtask

  task automatic program_kernels(input int index);
    for (int k = 0; k < KERNEL_PHASES; k++) begin
      if (!kernels_known || kernel_x_loaded[k] != rec(index, W_KERNEL_X + k)) begin
        write_reg(REG_KERNEL_X + 12'(4 * k), rec(index, W_KERNEL_X + k));
        kernel_x_loaded[k] = rec(index, W_KERNEL_X + k);
      end
      if (!kernels_known || kernel_y_loaded[k] != rec(index, W_KERNEL_Y + k)) begin
        write_reg(REG_KERNEL_Y + 12'(4 * k), rec(index, W_KERNEL_Y + k));
        kernel_y_loaded[k] = rec(index, W_KERNEL_Y + k);
      end
    end
    kernels_known = 1'b1;
  endtask

  task automatic program_field(input int index);
    program_trajectory(index);
    program_kernels(index);
  endtask

  // Sets the detector and the expected code sequence, then writes START.
  task automatic start_field(input int index);
    real sample_ns;
    sample_half = real'(rec(index, W_SAMPLE_PERIOD)) / 2.0;
    // +sample_ns runs the sample clock at the given period instead, for the power run at the
    // period that sign-off times (50 ns)
    if ($value$plusargs("sample_ns=%f", sample_ns)) begin
      sample_half = sample_ns / 2.0;
    end
    detector_mode = int'(rec(index, W_VALID_MODE));
    detector_blank = rec(index, W_BLANK);
    run_queue.push_back(index);
    write_reg(REG_CONTROL, 32'h1);
  endtask

  task automatic open_beats(input int index);
    beat_record = index;
    beat_count = 0;
    beats_open = 1'b1;
  endtask

  task automatic wait_beats(input int count, input realtime limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (beat_count < count && $realtime < deadline) begin
      repeat (16) @(posedge core_clk);
    end
    if (beat_count < count) begin
      fail($sformatf("field record %0d: %0d beats after %0.0f ns, waiting for %0d", beat_record, beat_count,
                     limit_ns, count));
    end
  endtask

  task automatic wait_steps(input int count, input realtime limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (!(in_run && !leading && run_after_lead >= count) && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (!(in_run && run_after_lead >= count)) begin
      fail($sformatf("field record %0d: step %0d not reached", run_record, count));
    end
  endtask

  // Waits until FIELD_STATUS counts one more finished field and returns it.
  task automatic wait_field_status(output logic [31:0] status, input realtime limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    fields_done++;
    forever begin
      read_reg(REG_FIELD_STATUS, status);
      if (status[31:16] == 16'(fields_done)) begin
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("FIELD_STATUS %08x, expected %0d finished fields", status, fields_done));
        break;
      end
      repeat (20) @(posedge core_clk);
    end
  endtask

  task automatic wait_field(output logic [31:0] status, input realtime limit_ns);
    wait_beats(PIXELS, limit_ns);
    wait_field_status(status, 20000.0);
    beats_open = 1'b0;
  endtask

  function automatic logic [15:0] lane_of(input logic [63:0] beat, input int lane);
    return beat[16*lane +: 16];
  endfunction

  // Checks the beats of a finished field against the model, lane by lane.
  task automatic check_field(input int index, input logic [31:0] status, input int must [4]);
    logic [31:0] saturation;
    int shown;
    int first_zero;
    if (status[4]) begin
      fail($sformatf("field record %0d aborted, FIELD_STATUS %08x", index, status));
    end
    if (beat_count != PIXELS) begin
      fail($sformatf("field record %0d: %0d beats", index, beat_count));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (must[lane] == LANE_VALID && !status[lane]) begin
        fail($sformatf("field record %0d: lane %0d not valid, FIELD_STATUS %08x", index, lane, status));
      end
      if (must[lane] == LANE_INVALID && status[lane]) begin
        fail($sformatf("field record %0d: lane %0d valid, FIELD_STATUS %08x", index, lane, status));
      end
      shown = 0;
      first_zero = -1;
      for (int pixel = 0; pixel < beat_count; pixel++) begin
        logic [15:0] got;
        logic [15:0] want;
        got = lane_of(beats[pixel], lane);
        want = lane_of(expected_beat(index, pixel), lane);
        if (status[lane]) begin
          if (got != want && shown < 4) begin
            fail($sformatf("field record %0d pixel %0d (row %0d col %0d) lane %0d: got %04x expected %04x", index,
                           pixel, pixel / 64, pixel % 64, lane, got, want));
            shown++;
          end
        end else begin
          // a lane that left the field shows exact pixels up to the point it left, then zeros
          if (first_zero < 0 && got != want) begin
            first_zero = pixel;
          end
          if (first_zero >= 0 && got != 0 && shown < 4) begin
            fail($sformatf("field record %0d pixel %0d lane %0d not valid: got %04x, expected zero", index, pixel,
                           lane, got));
            shown++;
          end
        end
      end
    end
    $display("field record %0d: FIELD_STATUS %08x, %0d beats checked", index, status, beat_count);
    saturation = rec(index, W_SATURATION) & {20'h0, status[3:0], 8'h20};
    if ((status & 32'h0000_0F20 & {20'h0, status[3:0], 8'hFF}) != saturation) begin
      fail($sformatf("field record %0d: FIELD_STATUS %08x, saturation bits expected %03x", index, status, saturation));
    end
  endtask

  task automatic check_aborted(input int index, input logic [31:0] status);
    if (!status[4] || status[3:0] != 4'h0) begin
      fail($sformatf("field record %0d: FIELD_STATUS %08x, expected aborted with no valid lane", index, status));
    end
  endtask

  // beats received before an abort must be exact on every lane
  task automatic check_prefix(input int index);
    int shown;
    shown = 0;
    for (int pixel = 0; pixel < beat_count; pixel++) begin
      if (beats[pixel] != expected_beat(index, pixel) && shown < 4) begin
        fail($sformatf("field record %0d pixel %0d before the abort: got %016x expected %016x", index, pixel,
                       beats[pixel], expected_beat(index, pixel)));
        shown++;
      end
    end
  endtask

  int all_valid [4] = '{LANE_VALID, LANE_VALID, LANE_VALID, LANE_VALID};

  task automatic run_field(input int index, input realtime limit_ns);
    logic [31:0] status;
    program_field(index);
    start_field(index);
    open_beats(index);
    wait_field(status, limit_ns);
    check_field(index, status, all_valid);
  endtask

  // resets
  task automatic expect_idle_axi(input string when);
    if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid) begin
      fail($sformatf("AXI ready or valid high %s", when));
    end
  endtask

  task automatic pulse_rst_n(input realtime length_ns);
    hold_check = 1'b0;
    beats_open = 1'b0;
    #(0.61);
    rst_n = 1'b0;
    #(length_ns / 2.0);
    expect_idle_axi("during rst_n");
    if (pix_valid) begin
      fail("pix_valid high during rst_n");
    end
    #(length_ns / 2.0);
    rst_n = 1'b1;
    forget_registers();
    hold_check = 1'b1;
  endtask

  // Holds the soft resets for a while and checks that STATUS shows each
  // domain in reset and that the pixel port offers nothing.
  task automatic soft_reset(input logic [5:0] bits, input realtime length_ns);
    logic [31:0] data;
    write_reg(REG_SOFT_RESET, {26'h0, bits});
    #(length_ns / 2.0);
    read_reg(REG_STATUS, data);
    if ((data[11:8] & bits[3:0]) != 4'h0 || (bits[4] && data[4]) || (bits[5] && data[5])) begin
      fail($sformatf("STATUS %08x with SOFT_RESET %02x", data, bits));
    end
    if (bits[5] && pix_valid) begin
      fail("pix_valid high in a pixel soft reset");
    end
    #(length_ns / 2.0);
    write_reg(REG_SOFT_RESET, 32'h0);
  endtask

  // The outputs are judged only once the power-up reset has acted. In a simulation that starts
  // from random register values, a domain whose clock stops in reset takes its reset only when
  // its reset net falls, which it may never do if it starts low. The control clock stops in
  // reset, so the control registers take their reset only when it runs again after a first
  // pulse. A second pulse then reaches every domain as an edge, before the core can take a
  // register value left from the start.
  task automatic power_up();
    forget_registers();
    #1.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    #0.61;
    rst_n = 1'b0;
    #450.0;
    rst_n = 1'b1;
    reset_acted = 1'b1;
  endtask

  // kernel unit rate
  // pixel_clk restarts at the core period with its rising edges on falling edges of core_clk, so
  // that a beat crosses from the core in the same number of cycles whatever cycle it leaves in
  task automatic lock_pixel_clock();
    pixel_run = 1'b0;
    #(4.0 * pixel_half);
    @(posedge core_clk);
    pixel_half = core_period / 2.0;
    pixel_run = 1'b1;
  endtask

  // The two fields differ in their number of entries and run the sample clock faster than the
  // kernel unit takes entries, so that once its stages are full the kernel unit finds the next
  // entry waiting in the FIFO. The longer field's extra entries then delay its first beat by the
  // kernel unit's own cycles, and the result is their mean per entry.
  task automatic measure_kernel_rate(input int short_index, input int long_index, output real cycles);
    realtime latency [2];
    real pixel_before;
    pixel_before = pixel_half;
    lock_pixel_clock();
    run_field(short_index, 200000.0);
    latency[0] = first_beat_time - first_step_time;
    run_field(long_index, 200000.0);
    latency[1] = first_beat_time - first_step_time;
    pixel_half = pixel_before;
    cycles = (latency[1] - latency[0]) / core_period
             / real'(rec(long_index, W_ENTRIES) - rec(short_index, W_ENTRIES));
  endtask

  // tests
  task automatic test_workload();
    logic [31:0] status;
    real cycles;
    power_up();
    program_field(0);
    $display("FIGURE power_start_ns %0d", longint'($realtime));
    start_field(0);
    open_beats(0);
    wait_field(status, 200000.0);
    check_field(0, status, all_valid);
    $display("FIGURE field_drain_us %0.3f", (last_beat_time - first_beat_time) / 1000.0);
    $display("FIGURE power_end_ns %0d", longint'($realtime));

    // The power run keeps its one sample period and leaves out the rate fields, which start and
    // end on the code where field 3 starts.
    if (!$test$plusargs("sample_ns=")) begin
      measure_kernel_rate(1, 2, cycles);
      $display("FIGURE core_cycles_per_sample %0.3f", cycles);
    end

    program_field(3);
    start_field(3);
    open_beats(3);
    wait_field(status, 200000.0);
    check_field(3, status, all_valid);
    sample_half = 25.0;
  endtask

  // stop and restart
  localparam int EVENTS = 100;
  localparam int WINDOW_CYCLES = 50000;
  int      event_target [EVENTS];
  int      event_cycle [EVENTS];
  int      event_length [EVENTS];
  int      event_order [EVENTS];
  int      targets_busy = 0;
  realtime part_event_time [$];
  int      part_event_lane [$];
  bit      part_event_on [$];
  realtime window_start = 0;

  // The shadow changes only once the bus is free, so each write carries
  // exactly the change that is logged for it.
  task automatic set_part_enable(input int lane, input bit on);
    while (axi_busy) begin
      @(negedge core_clk);
    end
    part_enable[lane] = on;
    write_reg(REG_PART_ENABLE, {28'h0, part_enable});
    part_event_time.push_back($realtime);
    part_event_lane.push_back(lane);
    part_event_on.push_back(on);
  endtask

  task automatic run_target(input int target);
    realtime when;
    for (int k = 0; k < EVENTS; k++) begin
      int e;
      e = event_order[k];
      if (event_target[e] == target) begin
        when = window_start + real'(event_cycle[e]) * core_period;
        if ($realtime < when) begin
          #(when - $realtime);
        end
        if (target < 4) begin
          set_part_enable(target, 1'b0);
        end else if (target == 4) begin
          sample_run = 1'b0;
        end else begin
          pixel_run = 1'b0;
        end
        #(real'(event_length[e]) * core_period);
        if (target < 4) begin
          set_part_enable(target, 1'b1);
        end else if (target == 4) begin
          sample_run = 1'b1;
        end else begin
          pixel_run = 1'b1;
        end
      end
    end
    targets_busy--;
  endtask

  function automatic int lane_rule(input int lane, input realtime start_time, input realtime run_time,
                                   input realtime end_time);
    bit enabled_at_start;
    bit touched;
    bit enabled_before_run;
    enabled_at_start = 1'b1;
    touched = 1'b0;
    enabled_before_run = 1'b0;
    for (int k = 0; k < part_event_time.size(); k++) begin
      if (part_event_lane[k] == lane) begin
        if (part_event_time[k] < start_time) begin
          enabled_at_start = part_event_on[k];
        end else if (part_event_time[k] <= end_time) begin
          touched = 1'b1;
          if (!part_event_on[k] && part_event_time[k] >= run_time && part_event_time[k] <= late_beat_time) begin
            return LANE_INVALID;
          end
          if (part_event_on[k] && part_event_time[k] < run_time) begin
            enabled_before_run = 1'b1;
          end
        end
      end
    end
    if (enabled_at_start && !touched) begin
      return LANE_VALID;
    end
    if (!enabled_at_start && !enabled_before_run) begin
      return LANE_INVALID;
    end
    return LANE_EITHER;
  endfunction

  task automatic test_stop_restart();
    logic [31:0] status;
    int lanes_checked_valid;
    int must [4];
    int field_count;
    realtime field_start;
    realtime field_run;
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    // two events in five stop a clock port, one in five a partition, so
    // that some fields keep most of their lanes
    for (int e = 0; e < EVENTS; e++) begin
      int draw;
      draw = random_below(20);
      event_target[e] = draw < 8 ? 4 : draw < 16 ? 5 : draw - 16;
      event_cycle[e] = random_below(WINDOW_CYCLES - 6000);
      event_length[e] = 10 + random_below(600);
      event_order[e] = e;
    end
    for (int i = 0; i < EVENTS; i++) begin
      for (int j = 0; j < EVENTS - 1 - i; j++) begin
        if (event_cycle[event_order[j]] > event_cycle[event_order[j + 1]]) begin
          int swap;
          swap = event_order[j];
          event_order[j] = event_order[j + 1];
          event_order[j + 1] = swap;
        end
      end
    end

    power_up();
    program_field(0);
    window_start = $realtime;
    targets_busy = 6;
    for (int target = 0; target < 6; target++) begin
      automatic int t = target;
      fork
        run_target(t);
      join_none
    end

    field_count = 0;
    lanes_checked_valid = 0;
    while ($realtime < window_start + real'(WINDOW_CYCLES) * core_period) begin
      int index;
      index = field_count == 0 ? 0 : 1;
      start_field(index);
      field_start = $realtime;
      open_beats(index);
      wait_field(status, 400000.0);
      field_run = run_start_time;
      for (int lane = 0; lane < 4; lane++) begin
        must[lane] = lane_rule(lane, field_start, field_run, last_beat_time);
      end
      $display("stop_restart field %0d: FIELD_STATUS %08x, lanes must %0d%0d%0d%0d, %0d events so far", field_count,
               status, must[0], must[1], must[2], must[3], part_event_time.size());
      check_field(index, status, must);
      for (int lane = 0; lane < 4; lane++) begin
        if (must[lane] == LANE_VALID) begin
          lanes_checked_valid++;
        end
      end
      field_count++;
    end
    wait (targets_busy == 0);
    if (part_enable != 4'hF || !sample_run || !pixel_run) begin
      fail("clocks or partitions still stopped after the event window");
    end

    // every partition and clock back, the next field is complete
    start_field(1);
    open_beats(1);
    wait_field(status, 400000.0);
    check_field(1, status, all_valid);
    $display("stop_restart: %0d fields, %0d events, %0d partition writes, %0d lanes held valid under the events",
             field_count + 1, EVENTS, part_event_time.size(), lanes_checked_valid);
    if (lanes_checked_valid < 4) begin
      fail("too few lanes stayed valid through the events to check them");
    end
  endtask

  task automatic test_reset_rst_n();
    power_up();
    expect_reg(REG_ID, ID_VALUE, "first access after rst_n");
    program_field(0);
    start_field(0);
    wait_steps(150, 100000.0);
    cut_allowed = 1'b1;
    pulse_rst_n(300.0);
    expect_reg(REG_ID, ID_VALUE, "first access after rst_n mid-field");
    expect_reg(REG_FIELD_STATUS, 32'h0, "FIELD_STATUS after rst_n");
    expect_reg(REG_PART_ENABLE, 32'hF, "PART_ENABLE after rst_n");
    expect_reg(REG_STEP_COUNT, 32'h0, "STEP_COUNT after rst_n");
    expect_reg(REG_KERNEL_X + 12'h14, 32'h0, "KERNEL_X[5] after rst_n");
    run_field(1, 200000.0);

    program_field(2);
    start_field(2);
    open_beats(2);
    wait_beats(1500, 200000.0);
    pulse_rst_n(300.0);
    write_reg(REG_STEP_COUNT, 32'h0001_2345);
    expect_reg(REG_STEP_COUNT, 32'h0001_2345, "first access after rst_n mid-drain");
    check_prefix(2);
    if (beat_count >= PIXELS) begin
      fail("field cut by rst_n sent all its beats");
    end
    run_field(3, 200000.0);
  endtask

  // Stops sample_clk in its low phase, then sets and clears the sample soft reset, which
  // cannot be released until the clock runs again.
  int edges_at_stop = 0;

  task automatic sample_reset_clock_stopped();
    @(negedge sample_clk);
    sample_run = 1'b0;
    #(4.0 * sample_half);
    edges_at_stop = sample_edges;
    write_reg(REG_SOFT_RESET, 32'h10);
    write_reg(REG_SOFT_RESET, 32'h0);
  endtask

  task automatic hold_status(input logic [31:0] expected, input string when);
    logic [31:0] data;
    for (int n = 0; n < 24; n++) begin
      read_reg(REG_STATUS, data);
      if (data != expected) begin
        fail($sformatf("STATUS %08x %s, expected %08x", data, when, expected));
      end
      repeat (20) @(posedge core_clk);
    end
    if (sample_edges != edges_at_stop) begin
      fail($sformatf("sample_clk gave %0d edges while stopped", sample_edges - edges_at_stop));
    end
  endtask

  // Stops sample_clk low after edge E - 3, where E = k_last + D + 2 is the edge of the field's end
  // entry. A step emitted at edge k strobes the port after edge k + 4.
  task automatic stop_sample_clock_before_end(input int index);
    int stop_edge;
    wait_steps(1, 100000.0);
    cut_allowed = 1'b1;
    stop_edge = first_step_edge + int'(rec(index, W_STEPS)) + int'(rec(index, W_PAIR_DELAY)) - 6;
    wait (sample_edges == stop_edge);
    sample_run = 1'b0;
    @(negedge sample_clk);
    edges_at_stop = sample_edges;
  endtask

  task automatic expect_sample_clock_held(input string when);
    if (sample_edges != edges_at_stop) begin
      fail($sformatf("sample_clk gave %0d edges %s", sample_edges - edges_at_stop, when));
    end
  endtask

  // The drain starts only after the end entry, which follows the last step, so a beat before the
  // last step shows an end entry that the field did not write.
  task automatic run_field_after_reset(input int index);
    logic [31:0] status;
    realtime deadline;
    program_field(index);
    start_field(index);
    open_beats(index);
    deadline = $realtime + 100000.0;
    while (!(in_run && !leading && run_after_lead >= int'(rec(index, W_STEPS))) && beat_count == 0
           && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (beat_count != 0) begin
      fail($sformatf("field record %0d: %0d beats before its last step", index, beat_count));
    end
    wait_field(status, 200000.0);
    check_field(index, status, all_valid);
  endtask

  task automatic test_reset_sample();
    logic [31:0] status;
    logic [31:0] data;
    int steps;
    power_up();

    // mid-field: aborted, no beats
    program_field(0);
    start_field(0);
    wait_steps(150, 100000.0);
    cut_allowed = 1'b1;
    soft_reset(6'h10, 400.0);
    start_field(1);
    wait_field_status(status, 200000.0);
    check_aborted(0, status);
    open_beats(1);
    wait_field(status, 200000.0);
    check_field(1, status, all_valid);

    // after the end entry reached the core, in the flyback
    program_field(2);
    start_field(2);
    open_beats(2);
    steps = rec(2, W_STEPS);
    wait_steps(steps + 4, 100000.0);
    if (!in_run) begin
      fail("flyback already finished before the sample reset");
    end
    cut_allowed = 1'b1;
    soft_reset(6'h10, 400.0);
    read_reg(REG_STATUS, data);
    wait_field(status, 200000.0);
    check_field(2, status, all_valid);
    run_field(3, 200000.0);

    // in the drain
    program_field(4);
    start_field(4);
    open_beats(4);
    wait_beats(1000, 200000.0);
    soft_reset(6'h10, 400.0);
    read_reg(REG_STATUS, data);
    wait_field(status, 200000.0);
    check_field(4, status, all_valid);
    run_field(5, 200000.0);

    // with sample_clk stopped, no start pending
    sample_reset_clock_stopped();
    hold_status({20'h0, 4'hF, 8'h28}, "in a sample reset with sample_clk stopped");
    sample_run = 1'b1;
    wait_idle_status(4'hF);

    // with sample_clk stopped and a start pending
    program_field(6);
    sample_reset_clock_stopped();
    hold_status({20'h0, 4'hF, 8'h28}, "in a sample reset with sample_clk stopped");
    start_field(6);
    hold_status({20'h0, 4'hF, 8'h29}, "with a start pending in a sample reset with sample_clk stopped");
    open_beats(6);
    sample_run = 1'b1;
    wait_field(status, 200000.0);
    check_field(6, status, all_valid);
    wait_idle_status(4'hF);

    // end entry due, sample_clk stopped through the sample reset
    program_field(7);
    start_field(7);
    stop_sample_clock_before_end(7);
    write_reg(REG_SOFT_RESET, 32'h10);
    repeat (100) @(posedge core_clk);
    write_reg(REG_SOFT_RESET, 32'h0);
    repeat (100) @(posedge core_clk);
    wait_field_status(status, 200000.0);
    check_aborted(7, status);
    expect_sample_clock_held("while stopped");
    sample_run = 1'b1;
    run_field_after_reset(8);

    // end entry due, the sample reset within one long low phase of sample_clk
    program_field(9);
    start_field(9);
    stop_sample_clock_before_end(9);
    write_reg(REG_SOFT_RESET, 32'h10);
    write_reg(REG_SOFT_RESET, 32'h0);
    expect_sample_clock_held("during the sample reset");
    sample_run = 1'b1;
    wait_field_status(status, 200000.0);
    check_aborted(9, status);
    run_field_after_reset(10);
    wait_idle_status(4'hF);
  endtask

  task automatic test_reset_pixel();
    logic [31:0] status;
    logic [31:0] data;
    power_up();

    // in acquisition: aborted, no beats at all
    program_field(0);
    start_field(0);
    wait_steps(150, 100000.0);
    hold_check = 1'b0;
    soft_reset(6'h20, 300.0);
    read_reg(REG_STATUS, data);
    wait_field_status(status, 200000.0);
    check_aborted(0, status);
    hold_check = 1'b1;
    run_field(1, 200000.0);

    // mid-drain: aborted, the beats before it are exact, none after it
    program_field(2);
    start_field(2);
    open_beats(2);
    wait_beats(1500, 200000.0);
    hold_check = 1'b0;
    write_reg(REG_SOFT_RESET, 32'h20);
    beats_open = 1'b0;
    #300.0;
    if (pix_valid) begin
      fail("pix_valid high in a pixel soft reset");
    end
    write_reg(REG_SOFT_RESET, 32'h0);
    read_reg(REG_STATUS, data);
    wait_field_status(status, 200000.0);
    check_aborted(2, status);
    check_prefix(2);
    hold_check = 1'b1;
    run_field(3, 200000.0);
  endtask

  task automatic test_reset_partition();
    logic [31:0] status;
    logic [31:0] data;
    int must [4];
    power_up();
    for (int lane = 0; lane < 4; lane++) begin
      program_field(lane);
      start_field(lane);
      open_beats(lane);
      if (lane < 2) begin
        wait_steps(120, 100000.0);
      end else begin
        wait_beats(1200, 200000.0);
      end
      soft_reset(6'(1 << lane), 200.0);
      read_reg(REG_STATUS, data);
      wait_field(status, 200000.0);
      for (int other = 0; other < 4; other++) begin
        must[other] = other == lane ? LANE_INVALID : LANE_VALID;
      end
      check_field(lane, status, must);
    end
    run_field(4, 200000.0);
  endtask

  task automatic test_collision();
    power_up();
    for (int index = 0; index < 8; index++) begin
      run_field(index, 400000.0);
    end
  endtask

  // The mode changes while ctrl_clk is low, in a core cycle that ends on its rising edge, so
  // that the control clock mux makes no extra edge.
  task automatic set_scan_mode(input logic on);
    axi_acquire();
    do begin
      @(negedge core_clk);
    end while (ctrl_phase !== 1'b1);
    scan_mode = on;
    axi_release();
  endtask

  // test mode without shifting, functional mode with partition 0 disabled, and test mode again
  task automatic test_mode();
    logic [31:0] data;
    realtime released;
    power_up();
    part_enable = 4'hE;
    write_reg(REG_PART_ENABLE, 32'hE);
    wait_idle_status(4'hE);

    set_scan_mode(1'b1);
    expect_reg(REG_ID, ID_VALUE, "ID in test mode");
    expect_reg(REG_PART_ENABLE, 32'hE, "PART_ENABLE in test mode");
    write_reg(REG_SOFT_RESET, 32'h20);
    repeat (20) @(posedge core_clk);
    read_reg(REG_STATUS, data);
    if (!data[5]) begin
      fail($sformatf("STATUS %08x: the pixel soft reset acted in test mode", data));
    end
    write_reg(REG_SOFT_RESET, 32'h0);
    repeat (1500) @(posedge core_clk);
    read_reg(REG_STATUS, data);
    if ((data & ~32'h100) != {20'h0, 4'hE, 8'h38}) begin
      fail($sformatf("STATUS %08x in test mode", data));
    end

    set_scan_mode(1'b0);
    for (int n = 0; n < 8; n++) begin
      read_reg(REG_STATUS, data);
      if (data != {20'h0, 4'hE, 8'h38}) begin
        fail($sformatf("STATUS %08x after test mode with partition 0 disabled", data));
      end
      repeat (50) @(posedge core_clk);
    end

    // Partition 0 ran in test mode and then sat in functional mode with its reset request
    // asserted and its clock stopped. Back in test mode its reset follows rst_n and its clock
    // runs, so it clears its banks anew and is ready 1,024 cycles later, although its enable
    // is set only 200 cycles in.
    set_scan_mode(1'b1);
    released = $realtime;
    repeat (200) @(posedge core_clk);
    part_enable = 4'hF;
    write_reg(REG_PART_ENABLE, 32'hF);
    repeat (50) @(posedge core_clk);
    read_reg(REG_STATUS, data);
    if (data[8]) begin
      fail($sformatf("STATUS %08x: partition 0 ready before clearing its banks after its reset", data));
    end
    #(released + 1100.0 * core_period - $realtime);
    read_reg(REG_STATUS, data);
    if (!data[8]) begin
      fail($sformatf("STATUS %08x: partition 0 not ready 1,100 cycles after its reset ended in test mode",
                     data));
    end
    set_scan_mode(1'b0);

    wait_idle_status(4'hF);
    run_field(0, 200000.0);
  endtask

  task automatic stop_pixel_clock(input realtime length_ns);
    @(negedge pixel_clk);
    pixel_run = 1'b0;
    #(length_ns);
    pixel_run = 1'b1;
  endtask

  task automatic test_backpressure();
    logic [31:0] status;
    int stalls_before;
    power_up();

    program_field(0);
    start_field(0);
    open_beats(0);
    ready_low_percent = 35;
    wait_beats(300, 200000.0);
    ready_hold_low = 1'b1;
    #3000.0;
    ready_hold_low = 1'b0;
    wait_beats(1200, 200000.0);
    stop_pixel_clock(2000.0);
    wait_beats(2000, 200000.0);
    ready_hold_low = 1'b1;
    #700.0;
    stop_pixel_clock(900.0);
    #500.0;
    ready_hold_low = 1'b0;
    wait_beats(3000, 200000.0);
    while (!(pix_valid && !pix_ready)) begin
      @(posedge pixel_clk);
    end
    stop_pixel_clock(1500.0);
    wait_field(status, 200000.0);
    check_field(0, status, all_valid);

    stalls_before = stalls_seen;
    program_field(1);
    start_field(1);
    open_beats(1);
    ready_low_percent = 75;
    for (int k = 1; k <= 6; k++) begin
      wait_beats(600 * k, 400000.0);
      stop_pixel_clock(real'(200 * k));
    end
    wait_field(status, 400000.0);
    check_field(1, status, all_valid);
    ready_low_percent = 0;
    if (stalls_seen - stalls_before < 1000) begin
      fail($sformatf("only %0d stalled beats seen", stalls_seen - stalls_before));
    end
  endtask

  task automatic test_pairing();
    logic [31:0] status;
    logic [1:0] response;
    power_up();
    for (int index = 0; index < 4; index++) begin
      run_field(index, 200000.0);
    end

    // registers written during a field take effect at the next start
    program_field(4);
    start_field(4);
    open_beats(4);
    wait_steps(20, 100000.0);
    program_trajectory(5);
    axi_write_raw(REG_KERNEL_X + 12'h0C, ~rec(4, W_KERNEL_X + 3), 4'hF, response);
    if (response != SLVERR) begin
      fail($sformatf("kernel write during a field: response %0d", response));
    end
    axi_write_raw(REG_KERNEL_Y + KERNEL_LAST, 32'h5A5A_5A5A, 4'hF, response);
    if (response != SLVERR) begin
      fail($sformatf("kernel write during a field: response %0d", response));
    end
    expect_reg(REG_KERNEL_X + 12'h0C, rec(4, W_KERNEL_X + 3), "refused kernel write");
    expect_reg(REG_KERNEL_Y + KERNEL_LAST, rec(4, W_KERNEL_Y + KERNEL_PHASES - 1), "refused kernel write");
    expect_reg(REG_STEP_COUNT, rec(5, W_STEPS), "STEP_COUNT written during a field");
    wait_field(status, 200000.0);
    check_field(4, status, all_valid);
    write_reg(REG_KERNEL_X + 12'h0C, rec(4, W_KERNEL_X + 3));

    start_field(5);
    open_beats(5);
    wait_field(status, 200000.0);
    check_field(5, status, all_valid);
  endtask

  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] unmapped [14] = '{12'h018, 12'h01C, 12'h048, 12'h04C, 12'h100, 12'h3FC,
                                   REG_KERNEL_X + KERNEL_LAST + 12'h4, 12'h440, 12'h4FC,
                                   REG_KERNEL_Y + KERNEL_LAST + 12'h4, 12'h540, 12'h5FC, 12'h600, 12'hFFC};
    int started;
    power_up();

    // reset values
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CONTROL, 32'h0, "CONTROL");
    expect_reg(REG_FIELD_STATUS, 32'h0, "FIELD_STATUS");
    expect_reg(REG_PART_ENABLE, 32'hF, "PART_ENABLE");
    expect_reg(REG_SOFT_RESET, 32'h0, "SOFT_RESET");
    for (int k = 0; k < 10; k++) begin
      expect_reg(REG_TRAJ_MODE + 12'(4 * k), 32'h0, "trajectory reset value");
    end
    for (int k = 0; k < KERNEL_PHASES; k++) begin
      expect_reg(REG_KERNEL_X + 12'(4 * k), 32'h0, "KERNEL_X reset value");
      expect_reg(REG_KERNEL_Y + 12'(4 * k), 32'h0, "KERNEL_Y reset value");
    end
    wait_idle_status(4'hF);

    // implemented bits
    for (int k = 0; k < 10; k++) begin
      write_reg(REG_TRAJ_MODE + 12'(4 * k), 32'hFFFF_FFFF);
      expect_reg(REG_TRAJ_MODE + 12'(4 * k), TRAJECTORY_MASKS[k], "all ones");
      write_reg(REG_TRAJ_MODE + 12'(4 * k), 32'h0);
      expect_reg(REG_TRAJ_MODE + 12'(4 * k), 32'h0, "all zeros");
    end
    write_reg(REG_KERNEL_Y + KERNEL_LAST, 32'hFFFF_FFFF);
    expect_reg(REG_KERNEL_Y + KERNEL_LAST, 32'hFFFF_FFFF, "last KERNEL_Y all ones");
    write_reg(REG_PART_ENABLE, 32'hFFFF_FFF0);
    expect_reg(REG_PART_ENABLE, 32'h0, "PART_ENABLE cleared");
    write_reg(REG_PART_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_PART_ENABLE, 32'hF, "PART_ENABLE all ones");
    write_reg(REG_SOFT_RESET, 32'hFFFF_FFFF);
    expect_reg(REG_SOFT_RESET, 32'h3F, "SOFT_RESET all ones");
    write_reg(REG_SOFT_RESET, 32'h0);
    wait_idle_status(4'hF);

    // byte strobes
    write_reg(12'h030, 32'h1122_3344);
    axi_write_raw(12'h030, 32'hAABB_CCDD, 4'b0101, response);
    expect_reg(12'h030, 32'h11BB_33DD, "CENTER after strobes 0101");
    axi_write_raw(12'h030, 32'h5566_7788, 4'b1010, response);
    expect_reg(12'h030, 32'h55BB_77DD, "CENTER after strobes 1010");
    axi_write_raw(12'h038, 32'hFFFF_FFFF, 4'b1000, response);
    expect_reg(12'h038, 32'h0, "A_START after strobe on the unused byte");
    axi_write_raw(12'h038, 32'h00AB_CDEF, 4'b0110, response);
    expect_reg(12'h038, 32'h00AB_CD00, "A_START after strobes 0110");
    axi_write_raw(REG_KERNEL_X + 12'h14, 32'h4433_2211, 4'b0010, response);
    expect_reg(REG_KERNEL_X + 12'h14, 32'h0000_2200, "KERNEL_X[5] after strobe 0010");
    axi_write_raw(12'h02C, 32'hFFFF_FFFF, 4'b0000, response);
    expect_reg(12'h02C, 32'h0, "SLEW_LIMIT after no strobe");

    // unmapped addresses and read-only registers
    for (int k = 0; k < 14; k++) begin
      axi_read_raw(unmapped[k], data, response);
      if (response != SLVERR || data != 32'h0) begin
        fail($sformatf("read of unmapped %03x: response %0d data %08x", unmapped[k], response, data));
      end
      axi_write_raw(unmapped[k], 32'hFFFF_FFFF, 4'hF, response);
      if (response != SLVERR) begin
        fail($sformatf("write to unmapped %03x: response %0d", unmapped[k], response));
      end
    end
    write_reg_any(REG_ID, 32'h0);
    write_reg_any(REG_STATUS, 32'hFFFF_FFFF);
    write_reg_any(REG_FIELD_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_FIELD_STATUS, 32'h0, "FIELD_STATUS after a write");
    expect_reg(12'h030, 32'h55BB_77DD, "CENTER after unmapped writes");
    expect_reg(REG_KERNEL_X + 12'h14, 32'h0000_2200, "KERNEL_X[5] after unmapped writes");
    expect_reg(REG_KERNEL_Y + KERNEL_LAST, 32'hFFFF_FFFF, "last KERNEL_Y after unmapped writes");
    expect_reg(REG_PART_ENABLE, 32'hF, "PART_ENABLE after unmapped writes");
    for (int k = 0; k < KERNEL_PHASES; k++) begin
      expect_reg(REG_KERNEL_X + 12'(4 * k), k == 5 ? 32'h0000_2200 : 32'h0, "KERNEL_X after unmapped writes");
      expect_reg(REG_KERNEL_Y + 12'(4 * k), k == KERNEL_PHASES - 1 ? 32'hFFFF_FFFF : 32'h0,
                 "KERNEL_Y after unmapped writes");
    end
    wait_idle_status(4'hF);

    // a write and a read offered together
    write_read_together(12'h03C, 32'h00AB_CDEF);
    write_read_together(REG_KERNEL_Y + 12'h08, 32'h1357_9BDF);

    // responses held until taken
    slow_ready_write(12'h040, 32'h0012_3456);
    slow_ready_read(12'h040, 32'h0012_3456);

    // reads change nothing
    reads_keep_registers();
    kernels_known = 1'b0;

    // a start held pending, written twice
    program_field(0);
    write_reg(REG_SOFT_RESET, 32'h20);
    start_field(0);
    write_reg(REG_CONTROL, 32'h1);
    read_reg(REG_STATUS, data);
    if (!data[0] || data[5]) begin
      fail($sformatf("STATUS %08x with a start pending and the pixel domain in reset", data));
    end
    started = runs_started;
    #5000.0;
    if (runs_started != started) begin
      fail("field started with the pixel domain in reset");
    end
    open_beats(0);
    write_reg(REG_SOFT_RESET, 32'h0);
    wait_field(status, 200000.0);
    check_field(0, status, all_valid);
    #20000.0;
    read_reg(REG_STATUS, data);
    if (data[2:0] != 3'b000 || runs_started != started + 1) begin
      fail($sformatf("second START while pending had an effect: STATUS %08x, %0d runs", data,
                     runs_started - started));
    end
    expect_reg(REG_FIELD_STATUS, {16'd1, 16'h000F}, "FIELD_STATUS after one field");

    // a start written during the drain waits for it
    program_field(1);
    start_field(1);
    open_beats(1);
    wait_steps(50, 100000.0);
    read_reg(REG_STATUS, data);
    if (!data[1] || data[0] || data[4] || data[2] || data[11:8] != 4'hF) begin
      fail($sformatf("STATUS %08x during acquisition", data));
    end
    wait_beats(500, 200000.0);
    read_reg(REG_STATUS, data);
    if (!data[2]) begin
      fail($sformatf("STATUS %08x during the drain", data));
    end
    program_field(2);
    start_field(2);
    read_reg(REG_STATUS, data);
    if (!data[0]) begin
      fail($sformatf("STATUS %08x after START during the drain", data));
    end
    wait_field(status, 200000.0);
    check_field(1, status, all_valid);
    open_beats(2);
    wait_field(status, 200000.0);
    check_field(2, status, all_valid);
  endtask

  // the response to writes of read-only registers is not given by the map
  task automatic write_reg_any(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write_raw(address, data, 4'hF, response);
  endtask

  // Registers TRAJ_MODE to B_STEP and the kernel words take any value between fields, and the
  // ones after them are read alongside with values that no write here changes.
  localparam int HELD = 10 + 2 * KERNEL_PHASES;
  localparam int CHECKED = HELD + 4;

  logic [31:0] register_shadow [CHECKED];

  function automatic logic [11:0] checked_address(input int k);
    if (k < 10) begin
      return REG_TRAJ_MODE + 12'(4 * k);
    end else if (k < 10 + KERNEL_PHASES) begin
      return REG_KERNEL_X + 12'(4 * (k - 10));
    end else if (k < HELD) begin
      return REG_KERNEL_Y + 12'(4 * (k - 10 - KERNEL_PHASES));
    end
    case (k - HELD)
      0: return REG_ID;
      1: return REG_FIELD_STATUS;
      2: return REG_PART_ENABLE;
      default: return REG_SOFT_RESET;
    endcase
  endfunction

  function automatic bit held_elsewhere(input logic [31:0] value, input int k);
    for (int other = 0; other < HELD; other++) begin
      if (other != k && register_shadow[other] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Writes register k so that it changes and differs from every other register, where the
  // strobes and implemented bits allow it.
  task automatic write_distinct(input int k, input logic [3:0] strobes);
    logic [31:0] lanes;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    lanes = (k < 10 ? TRAJECTORY_MASKS[k] : 32'hFFFF_FFFF)
            & {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
    for (int tries = 0; tries < 100; tries++) begin
      data = random_next();
      value = (register_shadow[k] & ~lanes) | (data & lanes);
      if (lanes == 0 || (value != register_shadow[k] && !held_elsewhere(value, k))) begin
        break;
      end
    end
    axi_write_raw(checked_address(k), data, strobes, response);
    if (response != OKAY) begin
      fail($sformatf("write of %08x to %03x with strobes %b: response %0d", data, checked_address(k), strobes,
                     response));
    end
    register_shadow[k] = value;
  endtask

  task automatic expect_shadow(input int k, input string when);
    logic [31:0] data;
    read_reg(checked_address(k), data);
    if (data != register_shadow[k]) begin
      fail($sformatf("%s: register %03x reads %08x, expected %08x", when, checked_address(k), data,
                     register_shadow[k]));
    end
  endtask

  task automatic reads_keep_registers();
    int order [CHECKED];
    int writes;
    for (int k = 0; k < HELD; k++) begin
      register_shadow[k] = '0;
    end
    register_shadow[HELD] = ID_VALUE;
    register_shadow[HELD + 1] = 32'h0;
    register_shadow[HELD + 2] = 32'hF;
    register_shadow[HELD + 3] = 32'h0;
    for (int k = 0; k < HELD; k++) begin
      write_distinct(k, 4'hF);
    end

    // Each read is followed by one write to a register that is neither the one just read nor
    // the next, every second write with partial strobes.
    writes = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < CHECKED; k++) begin
        order[k] = k;
      end
      for (int k = CHECKED - 1; k > 0; k--) begin
        int pick;
        int swap;
        pick = int'(random_below(k + 1));
        swap = order[k];
        order[k] = order[pick];
        order[pick] = swap;
      end
      for (int n = 0; n < CHECKED; n++) begin
        expect_shadow(order[n], $sformatf("read-back pass %0d", pass));
        if (n < CHECKED - 1) begin
          int other;
          do begin
            other = int'(random_below(HELD));
          end while (other == order[n] || other == order[n + 1]);
          write_distinct(other, writes % 2 == 0 ? 4'hF : 4'(1 + random_below(14)));
          writes++;
        end
      end
    end
    for (int k = 0; k < CHECKED; k++) begin
      expect_shadow(k, "after the read-back passes");
    end
  endtask

  task automatic wait_idle_status(input logic [3:0] ready);
    logic [31:0] data;
    int count;
    count = 0;
    forever begin
      read_reg(REG_STATUS, data);
      if (data == {20'h0, ready, 8'h38}) begin
        break;
      end
      count++;
      if (count > 400) begin
        fail($sformatf("STATUS %08x, expected idle %08x", data, {20'h0, ready, 8'h38}));
        break;
      end
      repeat (20) @(posedge core_clk);
    end
  endtask

  task automatic write_read_together(input logic [11:0] address, input logic [31:0] value);
    int cycle;
    int write_taken;
    int response_taken;
    int read_taken;
    int data_taken;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    axi_acquire();
    @(negedge core_clk);
    axi_awaddr = address;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_araddr = address;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    cycle = 0;
    write_taken = -1;
    response_taken = -1;
    read_taken = -1;
    data_taken = -1;
    while ((response_taken < 0 || data_taken < 0) && cycle < AXI_TIMEOUT) begin
      bit drop_write;
      bit drop_read;
      ctrl_edge_ahead();
      drop_write = axi_awvalid && axi_awready && axi_wready;
      drop_read = axi_arvalid && axi_arready;
      if (drop_write) begin
        write_taken = cycle;
      end
      if (drop_read) begin
        read_taken = cycle;
      end
      if (axi_bvalid && response_taken < 0) begin
        response_taken = cycle;
        write_response = axi_bresp;
      end
      if (axi_rvalid && data_taken < 0) begin
        data_taken = cycle;
        data = axi_rdata;
        read_response = axi_rresp;
      end
      after_ctrl_edge();
      if (drop_write) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        idle_write_lines();
      end
      if (drop_read) begin
        axi_arvalid = 1'b0;
        idle_read_lines();
      end
      cycle++;
    end
    axi_release();
    if (response_taken < 0 || data_taken < 0 || write_response != OKAY || read_response != OKAY) begin
      fail($sformatf("write and read of %03x together: no complete answer", address));
    end else if (read_taken < response_taken || write_taken > read_taken) begin
      fail($sformatf("write and read of %03x together: write taken %0d, response %0d, read taken %0d", address,
                     write_taken, response_taken, read_taken));
    end
    if (data != value) begin
      fail($sformatf("write and read of %03x together: read %08x, written %08x", address, data, value));
    end
  endtask

  task automatic slow_ready_write(input logic [11:0] address, input logic [31:0] value);
    int held;
    logic [1:0] response;
    axi_bready = 1'b0;
    fork
      axi_write_raw(address, value, 4'hF, response);
      begin
        held = 0;
        while (!axi_bvalid) begin
          ctrl_edge_ahead();
        end
        repeat (6) begin
          ctrl_edge_ahead();
          if (axi_bvalid) begin
            held++;
          end
        end
        after_ctrl_edge();
        axi_bready = 1'b1;
      end
    join
    if (held != 6 || response != OKAY) begin
      fail($sformatf("bvalid held %0d of 6 cycles without bready", held));
    end
    expect_reg(address, value, "write with a slow bready");
  endtask

  task automatic slow_ready_read(input logic [11:0] address, input logic [31:0] value);
    int held;
    logic [1:0] response;
    logic [31:0] data;
    axi_rready = 1'b0;
    fork
      axi_read_raw(address, data, response);
      begin
        held = 0;
        while (!axi_rvalid) begin
          ctrl_edge_ahead();
        end
        repeat (6) begin
          ctrl_edge_ahead();
          if (axi_rvalid && axi_rdata == value) begin
            held++;
          end
        end
        after_ctrl_edge();
        axi_rready = 1'b1;
      end
    join
    if (held != 6 || data != value || response != OKAY) begin
      fail($sformatf("rvalid held %0d of 6 cycles without rready, data %08x", held, data));
    end
  endtask

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int k = 0; k < MAX_RECORDS * RECORD_WORDS; k++) begin
      records[k] = '0;
    end
    $readmemh({"tests/cases/", test_name, "_fields.hex"}, records);
    $readmemh({"tests/cases/", test_name, "_codes.hex"}, codes);
    $readmemh({"tests/cases/", test_name, "_images.hex"}, images);
    if (rec(0, W_CODE_COUNT) == 0 || rec(0, W_SAMPLE_PERIOD) == 0) begin
      fail($sformatf("no expected results for run %s in tests/cases", test_name));
      finish_bench();
    end
    for (int index = 0; index < MAX_RECORDS; index++) begin
      if (rec(index, W_SAMPLE_PERIOD) != 0 && rec(index, W_KERNEL_PHASES) != KERNEL_PHASES) begin
        fail($sformatf("field record %0d of run %s is for %0d kernel phases, the bench for %0d", index, test_name,
                       rec(index, W_KERNEL_PHASES), KERNEL_PHASES));
        finish_bench();
      end
    end
    case (test_name)
      "workload": test_workload();
      "stop_restart": test_stop_restart();
      "reset_rst_n": test_reset_rst_n();
      "reset_sample": test_reset_sample();
      "reset_pixel": test_reset_pixel();
      "reset_partition": test_reset_partition();
      "collision": test_collision();
      "backpressure": test_backpressure();
      "pairing": test_pairing();
      "registers": test_registers();
      "test_mode": test_mode();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (run_queue.size() != 0 || in_run) begin
      fail($sformatf("%0d started fields never reached the deflection port", run_queue.size()));
    end
    finish_bench();
  end

  initial begin
    #3_000_000.0;
    fail("watchdog: run did not finish in 3 ms");
    finish_bench();
  end

endmodule
