`timescale 1ns/100fs

module four_state_tb;

  parameter RESET_CYCLES = 20;
  parameter SETTLE_CYCLES = 200;
  parameter CHECK_CYCLES = 2000;
  parameter REPORT_LIMIT = 5;

  reg core_clk = 1'b0;
  reg sample_clk = 1'b0;
  reg pixel_clk = 1'b0;
  reg rst_n = 1'b0;

  always #5 core_clk = ~core_clk;
  always #25 sample_clk = ~sample_clk;
  always #6.6665 pixel_clk = ~pixel_clk;

  wire axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire [1:0] axi_bresp, axi_rresp;
  wire [31:0] axi_rdata;
  wire ctrl_phase;
  wire [15:0] deflect_x, deflect_y;
  wire deflect_strobe;
  wire [63:0] pix_data;
  wire pix_valid, pix_last;
  wire [7:0] scan_out;

  grd_top u_top (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ctrl_phase(ctrl_phase),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(12'h000),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'h0000_0000),
    .axi_wstrb(4'h0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(12'h000),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .sample_clk(sample_clk),
    .sample_data(64'h0),
    .sample_valid(1'b0),
    .deflect_x(deflect_x),
    .deflect_y(deflect_y),
    .deflect_strobe(deflect_strobe),
    .pixel_clk(pixel_clk),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_last(pix_last),
    .pix_ready(1'b1),
    .scan_enable(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // checked outputs
  localparam OUTPUTS = 13;

  wire [15:0] value [0:OUTPUTS-1];
  reg [8*16-1:0] name [0:OUTPUTS-1];
  reg [8*12-1:0] group [0:OUTPUTS-1];
  integer width [0:OUTPUTS-1];

  assign value[0] = {15'b0, axi_awready};
  assign value[1] = {15'b0, axi_wready};
  assign value[2] = {15'b0, axi_bvalid};
  assign value[3] = {14'b0, axi_bresp};
  assign value[4] = {15'b0, axi_arready};
  assign value[5] = {15'b0, axi_rvalid};
  assign value[6] = {14'b0, axi_rresp};
  assign value[7] = {15'b0, ctrl_phase};
  assign value[8] = {15'b0, deflect_strobe};
  assign value[9] = deflect_x;
  assign value[10] = deflect_y;
  assign value[11] = {15'b0, pix_valid};
  assign value[12] = {15'b0, pix_last};

  initial begin
    name[0] = "axi_awready";    group[0] = "axi";      width[0] = 1;
    name[1] = "axi_wready";     group[1] = "axi";      width[1] = 1;
    name[2] = "axi_bvalid";     group[2] = "axi";      width[2] = 1;
    name[3] = "axi_bresp";      group[3] = "axi";      width[3] = 2;
    name[4] = "axi_arready";    group[4] = "axi";      width[4] = 1;
    name[5] = "axi_rvalid";     group[5] = "axi";      width[5] = 1;
    name[6] = "axi_rresp";      group[6] = "axi";      width[6] = 2;
    name[7] = "ctrl_phase";     group[7] = "control";  width[7] = 1;
    name[8] = "deflect_strobe"; group[8] = "deflect";  width[8] = 1;
    name[9] = "deflect_x";      group[9] = "deflect";  width[9] = 16;
    name[10] = "deflect_y";     group[10] = "deflect"; width[10] = 16;
    name[11] = "pix_valid";     group[11] = "pixel";   width[11] = 1;
    name[12] = "pix_last";      group[12] = "pixel";   width[12] = 1;
  end

  // checking
  reg checking = 1'b0;
  integer unknown [0:OUTPUTS-1];
  real first_unknown [0:OUTPUTS-1];
  integer samples = 0;
  integer index;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown[index] = 0;
      first_unknown[index] = 0.0;
    end
  end

  task check_outputs;
    integer output_index;
    reg [15:0] bits;
    begin
      samples = samples + 1;
      for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
        bits = value[output_index];
        if (^bits === 1'bx) begin
          if (unknown[output_index] == 0)
            first_unknown[output_index] = $realtime;
          unknown[output_index] = unknown[output_index] + 1;
          if (unknown[output_index] <= REPORT_LIMIT) begin
            case (width[output_index])
              1: $display("unknown %0s = %b at %0.3f ns", name[output_index], bits[0], $realtime);
              2: $display("unknown %0s = %b at %0.3f ns", name[output_index], bits[1:0], $realtime);
              default: $display("unknown %0s = %b at %0.3f ns", name[output_index], bits, $realtime);
            endcase
          end
        end
      end
    end
  endtask

  always @(posedge core_clk) if (checking) check_outputs;
  always @(negedge core_clk) if (checking) check_outputs;

  // the clocks must have run
  integer phase_changes = 0;

  always @(ctrl_phase) if (checking) phase_changes = phase_changes + 1;

  // summary
  task report_group;
    input [8*12-1:0] which;
    integer output_index;
    integer outputs;
    integer bad;
    begin
      outputs = 0;
      bad = 0;
      for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
        if (group[output_index] == which) begin
          outputs = outputs + 1;
          if (unknown[output_index] != 0) begin
            bad = bad + 1;
            $display("  %0s: %0d unknown samples, first at %0.3f ns", name[output_index],
                     unknown[output_index], first_unknown[output_index]);
          end
        end
      end
      $display("group %0s: %0d outputs, %0d unknown, %0d samples each", which, outputs, bad, samples);
    end
  endtask

  integer failures;

  initial begin
    $display("reset low for %0d core cycles", RESET_CYCLES);
    #(RESET_CYCLES * 10 + 2) rst_n = 1'b1;
    $display("reset released at %0.3f ns", $realtime);

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #1 checking = 1'b1;
    $display("checking from %0.3f ns", $realtime);

    repeat (CHECK_CYCLES) @(posedge core_clk);
    #1 checking = 1'b0;
    $display("checking ended at %0.3f ns", $realtime);

    report_group("axi");
    report_group("control");
    report_group("deflect");
    report_group("pixel");

    failures = 0;
    for (index = 0; index < OUTPUTS; index = index + 1)
      if (unknown[index] != 0)
        failures = failures + 1;
    $display("ctrl_phase changed %0d times while checked", phase_changes);
    if (samples != 2 * CHECK_CYCLES) begin
      $display("FOUR_STATE FAIL: %0d samples taken, %0d expected", samples, 2 * CHECK_CYCLES);
    end else if (failures != 0) begin
      $display("FOUR_STATE FAIL: %0d outputs unknown after reset", failures);
    end else if (phase_changes == 0) begin
      $display("FOUR_STATE FAIL: ctrl_phase never changed, so the core clock did not run");
    end else begin
      $display("FOUR_STATE PASS");
    end
    $finish;
  end

endmodule
