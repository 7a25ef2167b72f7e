// Latency from a band's last band-buffer write to its first payload word, and the two clock crossings around it
`timescale 1ns/1ps

module latency_tb;

  localparam real CORE_PERIOD = 0.9;
  localparam real PIX_PERIOD = 13.468;
  localparam real DSI_PERIOD = 8.0;
  localparam longint CORE_PS = longint'(CORE_PERIOD * 1000.0);
  localparam longint PIX_PS = longint'(PIX_PERIOD * 1000.0);
  localparam longint DSI_PS = longint'(DSI_PERIOD * 1000.0);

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

  // A cast of $realtime rounds to whole nanoseconds in Verilator, so the time
  // goes through a real variable first.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic real cycles(longint span, longint period);
    return real'(span) / real'(period);
  endfunction

  // Every probe samples between rising edges, so it sees a strobe in the
  // cycle before the edge that acts on it. That edge is half a period later.

  // Band's last word to first payload word
  longint cycle = 0;
  longint band_end_cycle [$];
  int burst_word = 0;
  int first_x = 0;
  int latency_max = 0;
  int bands_measured = 0;
  int bands_expected = 0;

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
        $display("- band %0d: %0d core_clk cycles, first window at pixel %0d", bands_measured, latency, first_x);
        bands_measured++;
        if (latency > latency_max) latency_max = latency;
      end
      if (burst_word == 0) first_x = {dut.u_egress.egress_data[47:40], dut.u_egress.egress_data[55:48]};
      burst_word = dut.u_egress.egress_last ? 0 : burst_word + 1;
    end
  end

  // Pixel word to band buffer
  // Each band-buffer write is owned by the pixel word whose arrival at the
  // packer caused it: the word that fills the band word or ends the line,
  // also for the tail write that follows a line end. Bytes that wait in the
  // packer for a later word are counted from that later word, because the
  // stream and not the crossing sets how long they wait.
  longint pix_edge = 0;
  longint taken [$];
  longint word_owner = 0;
  longint tail_owner = 0;
  longint write_owner [$];
  longint ingress_worst = 0;
  longint ingress_best = 0;
  int ingress_edges = 0;
  int writes_measured = 0;
  int writes_expected = 0;
  int ingress_limit = 9;
  bit ingress_over = 0;

  always @(posedge pix_clk) pix_edge = now_ps();

  always @(negedge pix_clk)
    if (dut.u_ingress.write_enable_q) taken.push_back(pix_edge);

  always @(negedge core_clk) begin
    longint write_edge;
    write_edge = now_ps() + CORE_PS / 2;

    if (dut.u_band_buffer.write_valid) begin
      longint span;
      int edges;
      if (write_owner.size() == 0) begin
        $display("LATENCY FAIL: a band-buffer write with no pixel word behind it");
        $finish;
      end
      span = write_edge - write_owner.pop_front() - PIX_PS;
      edges = int'((span + CORE_PS - 1) / CORE_PS);
      if (writes_measured == 0 || span > ingress_worst) ingress_worst = span;
      if (writes_measured == 0 || span < ingress_best) ingress_best = span;
      if (edges > ingress_edges) ingress_edges = edges;
      if (edges > ingress_limit && !ingress_over) begin
        $display("- band-buffer write at %0d ps: 1 pix_clk + %0d core_clk edges after the take", write_edge, edges);
        ingress_over = 1;
      end
      writes_measured++;
    end

    if (dut.u_pack.any_write) write_owner.push_back(dut.u_pack.tail_write ? tail_owner : word_owner);
    if (dut.u_pack.data_write && dut.u_pack.line_end && dut.u_pack.has_tail) tail_owner = word_owner;

    if (dut.u_ingress.capture_valid_q && dut.u_ingress.core_open) begin
      longint owner;
      if (taken.size() == 0) begin
        $display("LATENCY FAIL: an ingress FIFO word that was never taken");
        $finish;
      end
      owner = taken.pop_front();
      if (dut.u_ingress.frame_word) word_owner = owner;
    end
  end

  // Egress FIFO to DSI word port
  // Only words that find the port idle are measured: dsi_word_valid is low in
  // the cycle before the edge that presents them, with dsi_word_ready tied high.
  longint egress_written [$];
  longint egress_worst = 0;
  longint egress_best = 0;
  int egress_edges = 0;
  int words_measured = 0;
  int egress_limit = 3;
  bit egress_over = 0;

  always @(negedge core_clk)
    if (dut.u_egress.write_enable) egress_written.push_back(now_ps() + CORE_PS / 2);

  always @(negedge dsi_clk)
    if (dut.u_egress.load_word) begin
      longint present_edge;
      longint written;
      present_edge = now_ps() + DSI_PS / 2;
      if (egress_written.size() == 0) begin
        $display("LATENCY FAIL: a DSI word that was never written to the egress FIFO");
        $finish;
      end
      written = egress_written.pop_front();
      if (!dsi_word_valid) begin
        longint span;
        int edges;
        span = present_edge - written - CORE_PS;
        edges = int'((span + DSI_PS - 1) / DSI_PS);
        if (words_measured == 0 || span > egress_worst) egress_worst = span;
        if (words_measured == 0 || span < egress_best) egress_best = span;
        if (edges > egress_edges) egress_edges = edges;
        if (edges > egress_limit && !egress_over) begin
          $display("- DSI word at %0d ps: 1 core_clk + %0d dsi_clk edges after the egress FIFO write", present_edge, edges);
          egress_over = 1;
        end
        words_measured++;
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

  task automatic size(input int width, input int height);
    send(1, {72'd0, 12'(height), 12'(width)} | (96'd1 << 24), 0, 0, 1);
    repeat (8) send(0, '0, 0, 0, 0);
  endtask

  // The given columns of every band get a new seed and the others keep theirs,
  // so each band brings one burst. A line takes line_words pix_clk cycles.
  int seeds [0:269][0:14];

  task automatic frame(input int width, input int height, input int seed, input logic [14:0] columns,
                       input int line_words = 550);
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
      repeat (line_words - width / 4) send(0, '0, 0, 0, 0);
    end
    repeat (1100) send(0, '0, 0, 0, 0);
    bands_expected += height / 4;
    writes_expected += height * ((3 * width + 31) / 32);
  endtask

  initial begin
    int limit = 20;
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("ingress_limit=%d", ingress_limit));
    void'($value$plusargs("egress_limit=%d", egress_limit));
    #300;
    @(negedge pix_clk);
    core_rst_n = 1;
    pix_rst_n = 1;
    dsi_rst_n = 1;
    repeat (16) send(0, '0, 0, 0, 0);

    size(1920, 8);
    frame(1920, 8, 100, 15'h7FFF);
    frame(1920, 8, 200, 15'h4000);
    frame(1920, 8, 300, 15'h0208);
    size(1000, 8);
    frame(1000, 8, 400, 15'h00FF);
    frame(1000, 8, 500, 15'h0080);

    // Short bands for many bursts, at widths whose lines end in a tail write
    // (4 bytes past the last full band word at 44 pixels, 8 at 56)
    size(44, 160);
    frame(44, 160, 600, 15'h0001, 24);
    size(56, 120);
    frame(56, 120, 700, 15'h0001, 24);

    $display("latency: largest %0d core_clk cycles over %0d bands, limit %0d", latency_max, bands_measured, limit);
    $display("pixel word to band buffer: 1 pix_clk + %.2f to %.2f core_clk (%0d edges) over %0d writes, limit 1 pix_clk + %0d core_clk",
             cycles(ingress_best, CORE_PS), cycles(ingress_worst, CORE_PS), ingress_edges, writes_measured, ingress_limit);
    $display("egress FIFO to DSI word port: 1 core_clk + %.2f to %.2f dsi_clk (%0d edges) over %0d words, limit 1 core_clk + %0d dsi_clk",
             cycles(egress_best, DSI_PS), cycles(egress_worst, DSI_PS), egress_edges, words_measured, egress_limit);

    if (bands_measured != bands_expected || band_end_cycle.size() != 0)
      $display("LATENCY FAIL: %0d bands measured, %0d expected", bands_measured, bands_expected);
    else if (writes_measured != writes_expected || taken.size() != 0 || write_owner.size() != 0)
      $display("LATENCY FAIL: %0d band-buffer writes measured, %0d expected", writes_measured, writes_expected);
    else if (words_measured < bands_measured || egress_written.size() != 0)
      $display("LATENCY FAIL: %0d DSI words measured on an idle port for %0d bursts", words_measured, bands_measured);
    else if (latency_max > limit)
      $display("LATENCY FAIL: over the limit");
    else if (ingress_edges > ingress_limit)
      $display("LATENCY FAIL: pixel word to band buffer over the limit");
    else if (egress_edges > egress_limit)
      $display("LATENCY FAIL: egress FIFO to DSI word port over the limit");
    else
      $display("LATENCY PASS");
    $finish;
  end

endmodule
