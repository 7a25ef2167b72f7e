// Control outputs after a minimum-length reset, from all registers unknown
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_PERIOD = 0.900;
  localparam real PIX_PERIOD = 13.468;
  localparam real DSI_PERIOD = 8.000;
  localparam real MINIMUM_RESET = 216.0;
  localparam real WATCH_LENGTH = 2000.0;
  localparam real SAMPLE_STEP = 0.05;

  reg core_clk = 1'b0;
  reg pix_clk = 1'b0;
  reg dsi_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg pix_rst_n = 1'b0;
  reg dsi_rst_n = 1'b0;

  wire [63:0] dsi_word_data;
  wire dsi_word_valid;
  wire dsi_word_last;
  wire [2:0] dsi_word_bytes;
  wire irq;
  wire [3:0] irq_cause;
  wire [7:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  always #(DSI_PERIOD / 2) dsi_clk = ~dsi_clk;

  brg dut (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .pixel_valid    (1'b0),
    .pixel_data     (96'd0),
    .pixel_sof      (1'b0),
    .pixel_eol      (1'b0),
    .pixel_cfg      (1'b0),
    .dsi_clk        (dsi_clk),
    .dsi_rst_n      (dsi_rst_n),
    .dsi_word_data  (dsi_word_data),
    .dsi_word_valid (dsi_word_valid),
    .dsi_word_last  (dsi_word_last),
    .dsi_word_bytes (dsi_word_bytes),
    .dsi_word_ready (1'b1),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .irq            (irq),
    .irq_cause      (irq_cause),
    .te_in          (1'b0),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  real reset_length;
  integer samples = 0;
  integer failures = 0;

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("- %0.3f ns: %s is %0h", $realtime, name, value);
    end
  endtask

  task automatic check_outputs;
    samples = samples + 1;
    expect_known("dsi_word_valid", dsi_word_valid);
    expect_known("dsi_word_last", dsi_word_last);
    expect_known("dsi_word_bytes", dsi_word_bytes);
    expect_known("irq", irq);
    expect_known("irq_cause", irq_cause);
    expect_known("scan_out", scan_out);
    if (dsi_word_valid === 1'b1)
      expect_known("dsi_word_data", dsi_word_data);
  endtask

  // Guards against a clock that never reaches the registers through the
  // clock muxes, which would leave everything quietly at its first value.
  task automatic check_synchronisers(input logic expected);
    if (dut.core_rst !== expected || dut.pix_rst !== expected || dut.dsi_rst !== expected) begin
      failures = failures + 1;
      $display("- %0.3f ns: synchronised resets core %b pix %b dsi %b, expected %b",
               $realtime, dut.core_rst, dut.pix_rst, dut.dsi_rst, expected);
    end
  endtask

  // end of reset, then every sample step after release
  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_length))
      reset_length = MINIMUM_RESET;
    if (reset_length < 2 * SAMPLE_STEP) begin
      $display("RESET_X FAIL: a reset of %0.3f ns is too short to sample", reset_length);
      $finish;
    end
    #(reset_length - SAMPLE_STEP);
    check_outputs();
    check_synchronisers(1'b1);
    #(SAMPLE_STEP);
    core_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    dsi_rst_n = 1'b1;
    repeat ($rtoi(WATCH_LENGTH / SAMPLE_STEP)) begin
      #(SAMPLE_STEP);
      check_outputs();
    end
    check_synchronisers(1'b0);

    if (failures == 0)
      $display("RESET_X PASS: control outputs known from the end of a %0.0f ns reset for %0.0f ns (%0d samples)",
               reset_length, WATCH_LENGTH, samples);
    else
      $display("RESET_X FAIL: %0d failed checks in %0d samples", failures, samples);
    $finish;
  end

endmodule
