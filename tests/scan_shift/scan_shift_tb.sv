// Shift flush of every scan chain on the scan netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;
  localparam int MARGIN = 200;
  localparam real SCAN_PERIOD = 10.0;

  reg scan_clk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire [63:0] dsi_word_data;
  wire dsi_word_valid;
  wire dsi_word_last;
  wire [2:0] dsi_word_bytes;
  wire irq;
  wire [3:0] irq_cause;

  // functional clocks stopped, shift mode throughout
  brg dut (
    .pix_clk        (1'b0),
    .pix_rst_n      (1'b0),
    .pixel_valid    (1'b0),
    .pixel_data     (96'd0),
    .pixel_sof      (1'b0),
    .pixel_eol      (1'b0),
    .pixel_cfg      (1'b0),
    .dsi_clk        (1'b0),
    .dsi_rst_n      (1'b0),
    .dsi_word_data  (dsi_word_data),
    .dsi_word_valid (dsi_word_valid),
    .dsi_word_last  (dsi_word_last),
    .dsi_word_bytes (dsi_word_bytes),
    .dsi_word_ready (1'b0),
    .core_clk       (1'b0),
    .core_rst_n     (1'b0),
    .irq            (irq),
    .irq_cause      (irq_cause),
    .te_in          (1'b0),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit [7:0] applied [MAX_CYCLES];
  logic [7:0] observed [MAX_CYCLES];
  int cycles;
  int failures = 0;

  // chain report: index, length, inversion parity, lockup latches
  task automatic read_chains;
    string path;
    int file;
    int index;
    int chain_length;
    int parity;
    int latches;
    int longest = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN_SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN_SHIFT FAIL: cannot read %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d %d", index, chain_length, parity, latches) != 4 || index != chain) begin
        $display("SCAN_SHIFT FAIL: %s has no line for chain %0d", path, chain);
        $finish;
      end
      length[chain] = chain_length;
      invert[chain] = parity[0];
      if (chain_length > longest)
        longest = chain_length;
    end
    $fclose(file);
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
  endtask

  // The lag and polarity at which a chain's output follows its input; lag 0 for none
  task automatic measure_chain(input int chain, output int lag, output bit inverted);
    for (lag = 1; lag + 64 <= cycles; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1'b1;
        for (int cycle = lag; cycle < cycles && match; cycle++)
          if (observed[cycle][chain] !== (applied[cycle - lag][chain] ^ polarity[0]))
            match = 1'b0;
        if (match) begin
          inverted = polarity[0];
          return;
        end
      end
    end
    lag = 0;
  endtask

  // Inputs change and outputs are sampled at the falling edge, half a
  // period away from the shift edge.
  initial begin
    bit [31:0] state;
    int seed;
    read_chains();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = 32'h9e3779b9 ^ seed;

    @(negedge scan_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      observed[cycle] = scan_out;
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      applied[cycle] = state[7:0];
      scan_in = state[7:0];
      @(negedge scan_clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      int lag;
      bit inverted;
      string verdict;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++)
        if (observed[cycle][chain] !== (applied[cycle - length[chain]][chain] ^ invert[chain])) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = cycle;
        end
      if (wrong == 0) begin
        $display("- chain %0d: %0d flops, %0s, %0d bits checked", chain, length[chain],
                 invert[chain] ? "inverted" : "true", cycles - length[chain]);
      end else begin
        measure_chain(chain, lag, inverted);
        failures++;
        if (lag == 0)
          verdict = "no lag reproduces the pattern";
        else
          verdict = $sformatf("it shifts as %0d flops %0s", lag, inverted ? "inverted" : "true");
        $display("- chain %0d: expected %0d flops %0s, %0d of %0d bits wrong from cycle %0d (scan_out %b); %0s",
                 chain, length[chain], invert[chain] ? "inverted" : "true", wrong, cycles - length[chain],
                 first_wrong, observed[first_wrong][chain], verdict);
      end
    end

    if (failures == 0)
      $display("SCAN_SHIFT PASS: %0d chains return the pattern after their length, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN_SHIFT FAIL: %0d of %0d chains wrong", failures, CHAINS);
    $finish;
  end

endmodule
