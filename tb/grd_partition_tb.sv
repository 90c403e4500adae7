`timescale 1ns/1ps

module grd_partition_tb;

  localparam int PIXELS = 4096;
  localparam int BANK_WORDS = 1024;
  localparam int KERNEL_PHASES = 8;

  // interface description, partition ports
  localparam int RECIP_LAG = 4;
  localparam int PIXEL_LAG = 8;

  // Edges of core_clk from the rise of rst_n to part_ready, the edge that raises it included:
  // two synchronizer stages (none in test mode), 1,024 clearing cycles and the output register.
  localparam int READY_EDGES = 1027;
  localparam int READY_EDGES_TEST = 1025;

  // A row and a drain operation on one pixel stay this many cycles apart in either order.
  localparam int WORD_SPACING = 16;

  // A row on a bank this many cycles before a drain operation on that bank is lost.
  localparam int BANK_CONFLICT = 2;

  // part_saturated is high this many cycles after a row whose addition saturates, and low this
  // many cycles after a drain operation on pixel 0
  localparam int SATURATED_LAG = 8;
  localparam int CLEARED_LAG = 2;

  localparam logic [63:0] SUM_MAX = 64'hFFFF_FFFF;

  // dut ports
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [3:0]  acc_bank_en = '0;
  logic [39:0] acc_addr = '0;
  logic [63:0] acc_weight = '0;
  logic [15:0] acc_sample = '0;
  logic        drain_valid = 1'b0;
  logic [11:0] drain_addr = '0;
  logic [17:0] drain_recip = '0;
  logic [5:0]  drain_shift = '0;
  logic        drain_pixel_valid;
  logic [15:0] drain_pixel;
  logic        part_ready;
  logic        part_saturated;
  logic        scan_enable = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_in = 1'b0;
  logic        scan_out;

  grd_partition dut (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .acc_bank_en       (acc_bank_en),
    .acc_addr          (acc_addr),
    .acc_weight        (acc_weight),
    .acc_sample        (acc_sample),
    .drain_valid       (drain_valid),
    .drain_addr        (drain_addr),
    .drain_recip       (drain_recip),
    .drain_shift       (drain_shift),
    .drain_pixel_valid (drain_pixel_valid),
    .drain_pixel       (drain_pixel),
    .part_ready        (part_ready),
    .part_saturated    (part_saturated),
    .scan_enable       (scan_enable),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // run bookkeeping
  string test_name = "workload";
  int    errors = 0;
  int    seed = 1;
  bit [31:0] random_state = 32'h2545_F491;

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

  // clock, which stops low like the top's clock gate
  real core_period = 10.0;
  bit  clock_run = 1'b1;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    #0.37;
    forever begin
      #(core_period / 2.0);
      if (clock_run || core_clk) begin
        core_clk = ~core_clk;
      end
    end
  end

  // model of the value sums, by pixel (bank pixel % 4, address pixel / 4)
  logic [31:0] value_sum [PIXELS];
  logic [31:0] weight_sum [PIXELS];
  int          last_row_cycle [PIXELS];
  int          last_drain_cycle [PIXELS];
  int          bank_row_cycle [4][4];
  bit          saturated_model = 1'b0;
  int          flag_settle_until = 0;
  int          saturations = 0;

  // expected pixels and scheduled reciprocals, by cycle modulo 16
  bit          pixel_due [16];
  logic [15:0] pixel_expected [16];
  int          pixel_source [16];
  bit          recip_due [16];
  logic [17:0] recip_value [16];
  logic [5:0]  shift_value [16];

  // cycles are counted on rising edges; inputs set after edge n - 1 belong to cycle n
  int  cycle = 0;
  bit  checking = 1'b0;
  bit  junk_inputs = 1'b1;
  int  pixels_checked = 0;
  int  rows_taken = 0;
  int  rows_ignored = 0;

  task automatic forget_model();
    for (int p = 0; p < PIXELS; p++) begin
      value_sum[p] = '0;
      weight_sum[p] = '0;
      last_row_cycle[p] = -1000;
      last_drain_cycle[p] = -1000;
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < 4; k++) begin
        bank_row_cycle[bank][k] = -1000;
      end
    end
    for (int k = 0; k < 16; k++) begin
      pixel_due[k] = 1'b0;
      recip_due[k] = 1'b0;
    end
    saturated_model = 1'b0;
    flag_settle_until = cycle + CLEARED_LAG;
  endtask

  function automatic logic [15:0] normalize(input logic [31:0] value, input logic [17:0] recip,
                                            input logic [5:0] shift);
    logic [63:0] scaled;
    scaled = (64'(value) * 64'(recip) + (64'd1 << (shift - 6'd1))) >> shift;
    return scaled > 64'hFFFF ? 16'hFFFF : scaled[15:0];
  endfunction

  // reciprocal unit of the specification, from a weight sum
  task automatic reciprocal_of(input logic [31:0] weight, output logic [17:0] recip, output logic [5:0] shift);
    int lead;
    logic [31:0] top;
    if (weight == 0) begin
      recip = '0;
      shift = 6'd36;
      return;
    end
    lead = 0;
    while (!weight[31 - lead]) begin
      lead++;
    end
    top = 32'(weight << lead) >> 16;
    recip = 18'((64'd1 << 32) / 64'(top));
    shift = 6'(36 - lead);
  endtask

  // outputs, checked in every cycle once reset has acted
  always @(posedge core_clk) begin
    int slot;
    slot = cycle % 16;
    if (checking && rst_n) begin
      if (drain_pixel_valid !== pixel_due[slot]) begin
        fail($sformatf("cycle %0d: drain_pixel_valid %b, expected %0d", cycle, drain_pixel_valid, pixel_due[slot]));
      end else if (pixel_due[slot] && drain_pixel !== pixel_expected[slot]) begin
        fail($sformatf("cycle %0d: pixel %0d is %04x, expected %04x", cycle, pixel_source[slot], drain_pixel,
                       pixel_expected[slot]));
      end else if (pixel_due[slot]) begin
        pixels_checked++;
      end
      if (cycle >= flag_settle_until && part_saturated !== saturated_model) begin
        fail($sformatf("cycle %0d: part_saturated %b, expected %0d", cycle, part_saturated, saturated_model));
      end
    end
    if (checking && !rst_n) begin
      if (part_ready !== 1'b0 || drain_pixel_valid !== 1'b0 || part_saturated !== 1'b0) begin
        fail($sformatf("cycle %0d in reset: part_ready %b drain_pixel_valid %b part_saturated %b", cycle,
                       part_ready, drain_pixel_valid, part_saturated));
      end
    end
    pixel_due[slot] = 1'b0;
    cycle++;
  end

  // reciprocal and shift of each drain operation four cycles after it, other values otherwise
  always @(negedge core_clk) begin
    int slot;
    slot = cycle % 16;
    if (recip_due[slot]) begin
      drain_recip <= recip_value[slot];
      drain_shift <= shift_value[slot];
      recip_due[slot] = 1'b0;
    end else if (junk_inputs) begin
      drain_recip <= 18'(random_next());
      drain_shift <= 6'(random_next());
    end
  end

  // part_ready, measured from the rise of rst_n in edges of core_clk
  int  edges_since_release = 0;
  bit  counting = 1'b0;
  int  ready_edges = 0;
  bit  ready_seen = 1'b0;
  int  expected_ready_edges = READY_EDGES;

  always @(posedge rst_n) begin
    edges_since_release = 0;
    counting = 1'b1;
    ready_seen = 1'b0;
  end

  always @(posedge core_clk) begin
    if (rst_n && counting) begin
      edges_since_release++;
    end
  end

  always @(negedge core_clk) begin
    if (rst_n && counting && part_ready === 1'b1) begin
      ready_edges = edges_since_release;
      counting = 1'b0;
      ready_seen = 1'b1;
      if (checking) begin
        string mode;
        mode = "functional";
        if (scan_mode) begin
          mode = "test";
        end
        $display("part_ready raised by edge %0d after rst_n rose (%s mode)", ready_edges, mode);
        if (ready_edges != expected_ready_edges) begin
          fail($sformatf("part_ready raised by edge %0d after rst_n rose, expected edge %0d", ready_edges,
                         expected_ready_edges));
        end
      end
    end
    if (checking && rst_n && ready_seen && part_ready !== 1'b1) begin
      fail("part_ready fell without a reset");
    end
  end

  function automatic bit bank_conflict(input int pixel);
    return bank_row_cycle[pixel % 4][(cycle - BANK_CONFLICT) % 4] == cycle - BANK_CONFLICT;
  endfunction

  // stimulus rule: a row and a drain operation on one pixel are WORD_SPACING cycles apart
  task automatic check_spacing(input int pixel, input int other_cycle);
    if (cycle - other_cycle < WORD_SPACING) begin
      fail($sformatf("stimulus: row and drain operation on pixel %0d in cycles %0d and %0d", pixel, other_cycle,
                     cycle));
      $error("row and drain spacing broken");
    end
  endtask

  // cycles
  task automatic next_cycle();
    @(negedge core_clk);
    acc_bank_en = '0;
    drain_valid = 1'b0;
    if (junk_inputs) begin
      acc_addr = {8'(random_next()), random_next()};
      acc_weight = {random_next(), random_next()};
      acc_sample = 16'(random_next());
      drain_addr = 12'(random_next());
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  function automatic logic [19:0] product(input logic [15:0] sample, input logic [15:0] weight);
    return 20'((32'(sample) * 32'(weight)) >> 12);
  endfunction

  // Drives a row in the current cycle and adds it to the model if the partition takes it.
  task automatic row(input logic [3:0] enables, input logic [3:0][9:0] addresses, input logic [3:0][15:0] weights,
                     input logic [15:0] sample);
    bit taken;
    taken = part_ready === 1'b1 && rst_n;
    acc_bank_en = enables;
    acc_sample = sample;
    for (int bank = 0; bank < 4; bank++) begin
      acc_addr[10*bank +: 10] = addresses[bank];
      acc_weight[16*bank +: 16] = weights[bank];
      if (enables[bank] && taken) begin
        int pixel;
        logic [63:0] sum;
        logic [63:0] weight_total;
        pixel = 4 * int'(addresses[bank]) + bank;
        check_spacing(pixel, last_drain_cycle[pixel]);
        last_row_cycle[pixel] = cycle;
        bank_row_cycle[bank][cycle % 4] = cycle;
        sum = 64'(value_sum[pixel]) + 64'(product(sample, weights[bank]));
        if (sum > SUM_MAX) begin
          sum = SUM_MAX;
          saturations++;
          if (!saturated_model) begin
            saturated_model = 1'b1;
            flag_settle_until = cycle + SATURATED_LAG;
          end
        end
        value_sum[pixel] = sum[31:0];
        weight_total = 64'(weight_sum[pixel]) + 64'(weights[bank]);
        weight_sum[pixel] = weight_total > SUM_MAX ? 32'hFFFF_FFFF : weight_total[31:0];
      end
    end
    if (enables != 0) begin
      if (taken) begin
        rows_taken++;
      end else begin
        rows_ignored++;
      end
    end
  endtask

  // Drives a drain operation in the current cycle; the reciprocal follows four cycles later.
  task automatic drain(input int pixel, input logic [17:0] recip, input logic [5:0] shift);
    int slot;
    drain_valid = 1'b1;
    drain_addr = 12'(pixel);
    if (part_ready !== 1'b1 || !rst_n) begin
      return;
    end
    check_spacing(pixel, last_row_cycle[pixel]);
    if (bank_conflict(pixel)) begin
      fail($sformatf("stimulus: drain operation on pixel %0d in cycle %0d, row on its bank two cycles before",
                     pixel, cycle));
      $error("row two cycles before a drain operation on its bank");
    end
    last_drain_cycle[pixel] = cycle;
    slot = (cycle + RECIP_LAG) % 16;
    recip_due[slot] = 1'b1;
    recip_value[slot] = recip;
    shift_value[slot] = shift;
    slot = (cycle + PIXEL_LAG) % 16;
    pixel_due[slot] = 1'b1;
    pixel_expected[slot] = normalize(value_sum[pixel], recip, shift);
    pixel_source[slot] = pixel;
    value_sum[pixel] = '0;
    weight_sum[pixel] = '0;
    if (pixel == 0 && saturated_model) begin
      saturated_model = 1'b0;
      flag_settle_until = cycle + CLEARED_LAG;
    end
  endtask

  // reciprocal and shift over the specification's ranges, with their end values
  task automatic random_reciprocal(output logic [17:0] recip, output logic [5:0] shift);
    case (random_below(6))
      0: recip = '0;
      1: recip = 18'd65537;
      2: recip = 18'd131072;
      default: recip = 18'(65537 + random_below(65536));
    endcase
    case (random_below(5))
      0: shift = 6'd5;
      1: shift = 6'd36;
      default: shift = 6'(5 + random_below(32));
    endcase
  endtask

  // reciprocal and shift that keep a value sum's top 16 bits in the pixel
  task automatic exposing_reciprocal(input logic [31:0] value, output logic [17:0] recip, output logic [5:0] shift);
    int width;
    width = 0;
    while (width < 32 && (value >> width) != 0) begin
      width++;
    end
    recip = 18'(65537 + random_below(65536));
    shift = 6'(width + 1 < 5 ? 5 : width + 1);
  endtask

  localparam int RECIP_WEIGHT = 0;
  localparam int RECIP_RANDOM = 1;
  localparam int RECIP_EXPOSING = 2;

  task automatic drain_one(input int pixel, input int recip_mode);
    logic [17:0] recip;
    logic [5:0] shift;
    case (recip_mode)
      RECIP_WEIGHT: reciprocal_of(weight_sum[pixel], recip, shift);
      RECIP_RANDOM: random_reciprocal(recip, shift);
      default: exposing_reciprocal(value_sum[pixel], recip, shift);
    endcase
    drain(pixel, recip, shift);
  endtask

  // A row in the current cycle on a word whose pixels are drained at least WORD_SPACING cycles
  // before or after it, with the drain at pixel next_pixel and one operation a cycle at most.
  task automatic row_beside_drain(input int next_pixel, input bit full_scale = 1'b0);
    logic [3:0] enables;
    logic [3:0][9:0] addresses;
    logic [3:0][15:0] weights;
    int word;
    enables = 4'(1 + random_below(15));
    for (int bank = 0; bank < 4; bank++) begin
      do begin
        word = int'(random_below(BANK_WORDS));
      end while (4 * word + bank > next_pixel - WORD_SPACING - 1 && 4 * word + bank < next_pixel + WORD_SPACING);
      addresses[bank] = 10'(word);
      weights[bank] = full_scale ? 16'hFFFF : 16'(random_next());
    end
    row(enables, addresses, weights, full_scale ? 16'hFFFF : 16'(random_next()));
  endtask

  // Drains pixels first_pixel to last_pixel in order, at most one operation a cycle, with a gap
  // in gap_percent of the cycles, and a row in row_percent of the gaps.
  task automatic drain_field(input int gap_percent, input int recip_mode, input int row_percent = 0,
                             input int first_pixel = 0, input int last_pixel = PIXELS - 1);
    int pixel;
    pixel = first_pixel;
    while (pixel <= last_pixel) begin
      next_cycle();
      if (bank_conflict(pixel)) begin
        continue;
      end
      if (random_below(100) >= gap_percent) begin
        drain_one(pixel, recip_mode);
        pixel++;
      end else if (random_below(100) < row_percent) begin
        row_beside_drain(pixel);
      end
    end
    idle(WORD_SPACING);
  endtask

  // random rows on words first_word to last_word, in row_percent of the cycles
  task automatic random_rows(input int cycles, input int row_percent, input int first_word, input int last_word);
    repeat (cycles) begin
      next_cycle();
      if (random_below(100) < row_percent) begin
        logic [3:0] enables;
        logic [3:0][9:0] addresses;
        logic [3:0][15:0] weights;
        logic [15:0] sample;
        enables = random_below(8) == 0 ? 4'hF : 4'(random_next());
        for (int bank = 0; bank < 4; bank++) begin
          addresses[bank] = 10'(first_word + int'(random_below(last_word - first_word + 1)));
          case (random_below(8))
            0: weights[bank] = 16'hFFFF;
            1: weights[bank] = 16'h0;
            default: weights[bank] = 16'(random_next());
          endcase
        end
        case (random_below(8))
          0: sample = 16'hFFFF;
          1: sample = 16'h0;
          default: sample = 16'(random_next());
        endcase
        row(enables, addresses, weights, sample);
      end
    end
    idle(WORD_SPACING);
  endtask

  // rst_n and the wait for part_ready
  task automatic assert_reset();
    #(core_period / 4.0);
    rst_n = 1'b0;
    forget_model();
  endtask

  // Releases rst_n away from every rising edge, a quarter period into the clock's low phase or
  // 0.3 period into its high phase, and waits until the partition reports ready.
  task automatic release_reset(input int expected_edges, input bit high_phase = 1'b0, input bit noise = 1'b0);
    if (high_phase) begin
      @(posedge core_clk);
      #(0.3 * core_period);
    end else begin
      @(negedge core_clk);
      #(core_period / 4.0);
    end
    expected_ready_edges = expected_edges;
    rst_n = 1'b1;
    wait_ready(expected_edges, noise);
  endtask

  // With noise, every cycle before part_ready carries a row and a drain operation, which the
  // partition must ignore.
  task automatic wait_ready(input int expected_edges, input bit noise);
    int waited;
    waited = 0;
    while (waited < expected_edges + 100) begin
      next_cycle();
      if (part_ready === 1'b1) begin
        break;
      end
      if (noise) begin
        logic [3:0][9:0] addresses;
        logic [3:0][15:0] weights;
        for (int bank = 0; bank < 4; bank++) begin
          addresses[bank] = 10'(random_next());
          weights[bank] = 16'(random_next()) | 16'h8000;
        end
        row(4'hF, addresses, weights, 16'(random_next()) | 16'h8000);
        drain(int'(random_below(PIXELS)), 18'd131072, 6'd5);
      end
      waited++;
    end
    if (part_ready !== 1'b1) begin
      fail($sformatf("part_ready not raised %0d cycles after rst_n rose", waited));
    end
    flag_settle_until = cycle;
  endtask

  // Starts from an unknown state: the reset acts with the clock running, and outputs are judged
  // from the first edge inside it.
  task automatic power_up(input bit test_mode = 1'b0, input bit noise = 1'b0);
    scan_mode = test_mode;
    #1.0;
    rst_n = 1'b0;
    forget_model();
    idle(12);
    checking = 1'b1;
    idle(4);
    release_reset(test_mode ? READY_EDGES_TEST : READY_EDGES, 1'b0, noise);
  endtask

  // every sum reads zero after a reset
  task automatic drain_cleared();
    idle(WORD_SPACING);
    drain_field(0, RECIP_EXPOSING);
  endtask

  // kernel rows of the specification for a sample at (x, y)
  logic [31:0] kernel_x [KERNEL_PHASES];
  logic [31:0] kernel_y [KERNEL_PHASES];

  // cubic B-spline taps, full weight 255 at the centre
  task automatic make_kernels();
    for (int phase = 0; phase < KERNEL_PHASES; phase++) begin
      real f;
      real w [4];
      f = (real'(phase) + 0.5) / real'(KERNEL_PHASES);
      w[0] = (1.0 - f) ** 3 / 6.0;
      w[1] = (3.0 * f ** 3 - 6.0 * f ** 2 + 4.0) / 6.0;
      w[2] = (-3.0 * f ** 3 + 3.0 * f ** 2 + 3.0 * f + 1.0) / 6.0;
      w[3] = f ** 3 / 6.0;
      for (int t = 0; t < 4; t++) begin
        kernel_x[phase][8*t +: 8] = 8'($rtoi(w[t] * 382.5 + 0.5));
        kernel_y[phase][8*t +: 8] = 8'($rtoi(w[t] * 382.5 + 0.5));
      end
    end
  endtask

  function automatic logic [15:0] specimen(input logic [15:0] x, input logic [15:0] y);
    if (x[13] ^ y[13]) begin
      return 16'hFFFF - y;
    end
    return 16'(((32'(x) + 32'(y)) >> 4) & 32'h0FFF);
  endfunction

  // Issues the four rows of one sample, one each cycle.
  task automatic sample_rows(input logic [15:0] x, input logic [15:0] y);
    int ix;
    int iy;
    int px;
    int py;
    logic [15:0] sample;
    ix = int'(x[15:10]);
    iy = int'(y[15:10]);
    px = int'((32'(x[9:0]) * KERNEL_PHASES) >> 10);
    py = int'((32'(y[9:0]) * KERNEL_PHASES) >> 10);
    sample = specimen(x, y);
    for (int r = 0; r < 4; r++) begin
      logic [3:0] enables;
      logic [3:0][9:0] addresses;
      logic [3:0][15:0] weights;
      int row_index;
      row_index = iy - 1 + r;
      for (int t = 0; t < 4; t++) begin
        int column;
        int bank;
        column = ix - 1 + t;
        bank = column & 3;
        weights[bank] = 16'(kernel_x[px][8*t +: 8]) * 16'(kernel_y[py][8*r +: 8]);
        addresses[bank] = 10'(row_index * 16 + (column >>> 2));
        enables[bank] = row_index >= 0 && row_index <= 63 && column >= 0 && column <= 63;
      end
      if (r > 0) begin
        next_cycle();
      end
      row(enables, addresses, weights, sample);
    end
  endtask

  // A field of the workload: one sample every period cycles along a Lissajous figure.
  task automatic workload_field(input int samples, input int period, input real fx, input real fy,
                                input real phase);
    for (int n = 0; n < samples; n++) begin
      real angle;
      logic [15:0] x;
      logic [15:0] y;
      angle = 6.283185307 * real'(n);
      x = 16'($rtoi(32768.0 + 30500.0 * $sin(angle * fx + phase)));
      y = 16'($rtoi(32768.0 + 30500.0 * $sin(angle * fy)));
      next_cycle();
      sample_rows(x, y);
      idle(period - 4);
    end
    idle(WORD_SPACING);
  endtask

  // tests
  task automatic test_workload();
    junk_inputs = 1'b0;
    make_kernels();
    power_up();
    $display("FIGURE power_start_ns %0d", longint'($realtime));

    // two fields at the signed-off sample period of 50 ns, each drained at the pixel rate of
    // 75 MHz, three operations in four cycles
    workload_field(400, 5, 1.0 / 397.0, 1.0 / 211.0, 0.3);
    drain_field(25, RECIP_WEIGHT);
    workload_field(2730, 5, 1.0 / 37.31, 1.0 / 29.17, 0.6);
    drain_field(25, RECIP_WEIGHT);
    $display("FIGURE power_end_ns %0d", longint'($realtime));
    if (saturations != 0) begin
      fail($sformatf("%0d saturating additions in the workload", saturations));
    end
  endtask

  // Resets in every state, with part_ready counted from the rise of rst_n each time: after
  // power-up, in a field, in a drain, with the clock stopped as the top stops it, and with
  // inputs that the partition must ignore until it is ready.
  task automatic test_ready();
    power_up(1'b0, 1'b1);
    drain_cleared();

    random_rows(600, 90, 0, BANK_WORDS - 1);
    assert_reset();
    idle(7);
    release_reset(READY_EDGES, 1'b1, 1'b1);
    drain_cleared();

    random_rows(600, 90, 0, BANK_WORDS - 1);
    drain_field(10, RECIP_EXPOSING, 0, 0, 1400);
    assert_reset();
    idle(3);
    release_reset(READY_EDGES);
    drain_cleared();

    // the top's order: request, 4 cycles, clock stopped; clock back, 4 cycles, release
    random_rows(300, 90, 0, BANK_WORDS - 1);
    assert_reset();
    idle(4);
    clock_run = 1'b0;
    #(37.0 * core_period);
    clock_run = 1'b1;
    idle(4);
    release_reset(READY_EDGES);
    drain_cleared();

    // a reset in the clearing cycles
    assert_reset();
    idle(5);
    release_reset(READY_EDGES);
    idle(500);
    assert_reset();
    idle(2);
    release_reset(READY_EDGES, 1'b1, 1'b1);
    random_rows(300, 90, 0, BANK_WORDS - 1);
    drain_field(30, RECIP_EXPOSING);
  endtask

  // test mode bypasses the reset synchronizer; modes change only while rst_n is low
  task automatic test_test_mode();
    power_up(1'b1, 1'b1);
    drain_cleared();
    random_rows(2000, 80, 0, BANK_WORDS - 1);
    drain_field(20, RECIP_EXPOSING, 30);

    random_rows(500, 90, 0, BANK_WORDS - 1);
    assert_reset();
    idle(6);
    release_reset(READY_EDGES_TEST, 1'b1);
    drain_cleared();

    assert_reset();
    idle(3);
    scan_mode = 1'b0;
    idle(3);
    release_reset(READY_EDGES, 1'b0, 1'b1);
    random_rows(500, 90, 0, BANK_WORDS - 1);
    drain_field(20, RECIP_EXPOSING);

    assert_reset();
    idle(3);
    scan_mode = 1'b1;
    idle(3);
    release_reset(READY_EDGES_TEST);
    random_rows(500, 90, 0, BANK_WORDS - 1);
    drain_field(20, RECIP_EXPOSING);
  endtask

  // The same word in consecutive rows at every distance up to 6, in every bank, then a dense
  // stream over a few words, so that the accumulators forward sums that are still in flight.
  task automatic test_collision();
    logic [3:0][9:0] addresses;
    logic [3:0][15:0] weights;
    power_up();
    for (int distance = 1; distance <= 6; distance++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int k = 0; k < 4; k++) begin
          addresses[k] = 10'(64 * distance + 8 * bank + k);
          weights[k] = 16'(random_next());
        end
        repeat (3) begin
          next_cycle();
          row(4'(1 << bank), addresses, weights, 16'(random_next()));
          idle(distance - 1);
        end
      end
    end
    idle(WORD_SPACING);
    random_rows(3000, 85, 500, 505);
    random_rows(3000, 100, 600, 601);
    drain_field(0, RECIP_EXPOSING);
    random_rows(2000, 60, 0, BANK_WORDS - 1);
    drain_field(40, RECIP_EXPOSING);
  endtask

  // Value sums at full scale: the flag rises on a saturating row, holds through drain
  // operations on other pixels, and falls on the drain operation on pixel 0.
  task automatic test_saturation();
    logic [3:0][9:0] addresses;
    logic [3:0][15:0] weights;
    power_up();

    // 4,096 rows at full scale leave each sum 131,071 short of saturation
    for (int bank = 0; bank < 4; bank++) begin
      addresses[bank] = 10'd777;
      weights[bank] = 16'hFFFF;
    end
    repeat (4096) begin
      next_cycle();
      row(4'hF, addresses, weights, 16'hFFFF);
    end
    idle(WORD_SPACING);
    if (saturated_model || saturations != 0) begin
      fail("stimulus: sums saturated before the saturating row");
    end

    // saturation, then the drain operation on pixel 0 alone
    next_cycle();
    row(4'h1, addresses, weights, 16'hFFFF);
    idle(WORD_SPACING);
    next_cycle();
    drain_one(0, RECIP_RANDOM);
    idle(WORD_SPACING);

    // A row saturates pixel 3,109 between the drain operations on pixels 1,000 and 1,001.
    // part_saturated must stay high for the rest of the drain.
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      next_cycle();
      drain_one(pixel, RECIP_RANDOM);
      if (pixel == 1000) begin
        idle(6);
        next_cycle();
        row(4'h2, addresses, weights, 16'hFFFF);
        idle(SATURATED_LAG);
        if (!saturated_model) begin
          fail("stimulus: the row in the drain did not saturate");
        end
      end
    end
    idle(WORD_SPACING);
    next_cycle();
    if (part_saturated !== 1'b1) begin
      fail($sformatf("part_saturated %b after a drain without pixel 0 since the saturation", part_saturated));
    end
    next_cycle();
    drain_one(0, RECIP_RANDOM);
    idle(WORD_SPACING);

    // three words taken past saturation in turn, then drained with rows between the operations
    for (int k = 0; k < 3 * 4098; k++) begin
      next_cycle();
      for (int bank = 0; bank < 4; bank++) begin
        addresses[bank] = 10'(900 + k % 3);
      end
      row(4'hF, addresses, weights, 16'hFFFF);
    end
    idle(WORD_SPACING);
    drain_field(30, RECIP_RANDOM, 50);
    random_rows(1000, 90, 0, BANK_WORDS - 1);
    drain_field(0, RECIP_RANDOM);
  endtask

  // Drain operations back to back, in bursts and alone, the same pixel twice in a row, with
  // reciprocals over their whole range and rows between the operations.
  task automatic test_drain();
    int pixel;
    power_up();
    random_rows(4000, 90, 0, BANK_WORDS - 1);
    drain_field(0, RECIP_RANDOM);
    random_rows(4000, 90, 0, BANK_WORDS - 1);
    drain_field(60, RECIP_EXPOSING, 40);
    random_rows(3000, 90, 0, BANK_WORDS - 1);
    for (int k = 0; k < 600; k++) begin
      pixel = int'(random_below(PIXELS));
      repeat (1 + random_below(3)) begin
        next_cycle();
        drain_one(pixel, random_below(2) == 0 ? RECIP_RANDOM : RECIP_EXPOSING);
      end
      idle(random_below(3));
    end
    idle(WORD_SPACING);
    drain_field(5, RECIP_RANDOM);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    forget_model();
    case (test_name)
      "workload": test_workload();
      "ready": test_ready();
      "test_mode": test_test_mode();
      "collision": test_collision();
      "saturation": test_saturation();
      "drain": test_drain();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("%s: %0d rows taken, %0d ignored, %0d pixels checked, %0d saturating additions", test_name,
             rows_taken, rows_ignored, pixels_checked, saturations);
    if (pixels_checked == 0) begin
      fail("no pixel checked");
    end
    finish_bench();
  end

  initial begin
    #1_000_000.0;
    fail("watchdog: run did not finish in 1 ms");
    finish_bench();
  end

endmodule
