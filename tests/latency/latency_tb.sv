// Latency from the band-buffer write of a band's last word to the egress FIFO write of its first payload word
`timescale 1ns/1ps

module latency_tb;

  localparam real CORE_PERIOD = 0.9;
  localparam real PIX_PERIOD = 13.468;
  localparam real DSI_PERIOD = 8.0;

  logic core_clk = 0;
  logic pix_clk = 0;
  logic dsi_clk = 0;
  logic core_rst_n = 0;
  logic pix_rst_n = 0;
  logic dsi_rst_n = 0;
  logic pixel_valid = 0;
  logic [95:0] pixel_data = 0;
  logic pixel_sof = 0;
  logic pixel_eol = 0;
  logic pixel_cfg = 0;
  wire [63:0] dsi_word_data;
  wire dsi_word_valid;
  wire dsi_word_last;
  wire [2:0] dsi_word_bytes;
  wire irq;
  wire [3:0] irq_cause;
  wire [7:0] scan_out;

  brg dut (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .pixel_valid    (pixel_valid),
    .pixel_data     (pixel_data),
    .pixel_sof      (pixel_sof),
    .pixel_eol      (pixel_eol),
    .pixel_cfg      (pixel_cfg),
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

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  always #(DSI_PERIOD / 2.0) dsi_clk = ~dsi_clk;

  // probes, sampled between rising edges, so both events are seen one cycle ahead of the write
  longint cycle = 0;
  longint band_end_cycle [$];
  int burst_word = 0;
  int first_x = 0;
  int latency_max = 0;
  int bands_measured = 0;

  always @(negedge core_clk) begin
    cycle++;
    if (dut.u_band_buffer.write_valid && dut.u_pack.band_end) band_end_cycle.push_back(cycle);
    if (dut.u_egress.write_enable) begin
      if (burst_word == 3) begin
        int latency;
        if (band_end_cycle.size() == 0) begin
          $display("LATENCY FAIL: a payload word with no band before it");
          $finish;
        end
        latency = int'(cycle - band_end_cycle.pop_front());
        $display("band %0d: %0d core_clk cycles, first window at pixel %0d", bands_measured, latency, first_x);
        bands_measured++;
        if (latency > latency_max) latency_max = latency;
      end
      if (burst_word == 0) first_x = {dut.u_egress.egress_data[47:40], dut.u_egress.egress_data[55:48]};
      burst_word = dut.u_egress.egress_last ? 0 : burst_word + 1;
    end
  end

  // stimulus
  function automatic logic [23:0] pixel(int seed, int x, int y);
    logic [31:0] hash = seed ^ (x * 32'h9E3779B1) ^ (y * 32'h85EBCA77);
    hash ^= hash << 13;
    hash ^= hash >> 17;
    hash ^= hash << 5;
    return hash[23:0];
  endfunction

  task automatic send(input logic valid, input logic [95:0] data, input logic sof, input logic eol, input logic cfg);
    @(negedge pix_clk);
    pixel_valid = valid;
    pixel_data = data;
    pixel_sof = sof;
    pixel_eol = eol;
    pixel_cfg = cfg;
  endtask

  // The given columns of every band get a new seed and the others keep theirs, so each band brings one burst.
  int seeds [0:1][0:14];

  task automatic frame(input int width, input int height, input int seed, input logic [14:0] columns);
    for (int band = 0; band < height / 4; band++)
      for (int column = 0; column < 15; column++)
        if (columns[column]) seeds[band][column] = seed + 16 * band + column;
    for (int y = 0; y < height; y++) begin
      for (int w = 0; w < width / 4; w++) begin
        logic [95:0] data;
        for (int p = 0; p < 4; p++) begin
          int x = 4 * w + p;
          data[24 * p +: 24] = pixel(seeds[y / 4][x / 128], x, y);
        end
        send(1, data, y == 0 && w == 0, w == width / 4 - 1, 0);
      end
      repeat (550 - width / 4) send(0, '0, 0, 0, 0);
    end
    repeat (1100) send(0, '0, 0, 0, 0);
  endtask

  initial begin
    int limit = 20;
    void'($value$plusargs("limit=%d", limit));
    #300;
    @(negedge pix_clk);
    core_rst_n = 1;
    pix_rst_n = 1;
    dsi_rst_n = 1;
    repeat (16) send(0, '0, 0, 0, 0);

    send(1, {72'd0, 12'd8, 12'd1920} | (96'd1 << 24), 0, 0, 1);
    repeat (8) send(0, '0, 0, 0, 0);
    frame(1920, 8, 100, 15'h7FFF);
    frame(1920, 8, 200, 15'h4000);
    frame(1920, 8, 300, 15'h0208);
    send(1, {72'd0, 12'd8, 12'd1000} | (96'd1 << 24), 0, 0, 1);
    repeat (8) send(0, '0, 0, 0, 0);
    frame(1000, 8, 400, 15'h00FF);
    frame(1000, 8, 500, 15'h0080);

    $display("latency: largest %0d core_clk cycles over %0d bands, limit %0d", latency_max, bands_measured, limit);
    if (bands_measured != 10 || band_end_cycle.size() != 0) $display("LATENCY FAIL: %0d bands measured, 10 expected", bands_measured);
    else if (latency_max > limit) $display("LATENCY FAIL: over the limit");
    else $display("LATENCY PASS");
    $finish;
  end

endmodule
