// Egress FIFO between the formatter in core_clk and the DSI word port in dsi_clk.
// Sixteen flop entries are written in core_clk and read by the DSI side through
// Gray pointers, so an entry must be written a cycle before its pointer moves.
// Either side's reset becomes a flush request to the other side, and each side
// leaves its pointer alone until the other side has stopped using it.
module brg_egress (
  input  wire        core_clk,
  input  wire        core_rst,
  input  wire        dsi_clk,
  input  wire        dsi_rst,
  input  wire        scan_en,

  input  wire        egress_write,
  input  wire [63:0] egress_data,
  input  wire        egress_last,
  input  wire [2:0]  egress_bytes,
  output reg         egress_space,
  output reg         egress_open,
  output reg         egress_flush,
  output reg         burst_done,

  output reg  [63:0] dsi_word_data,
  output reg         dsi_word_valid,
  output reg         dsi_word_last,
  output reg  [2:0]  dsi_word_bytes,
  input  wire        dsi_word_ready
);

  // The formatter sends a token only when egress_space is high, and a token
  // reaches the FIFO four cycles later. Five free entries cover the tokens in
  // flight plus the one being sent, against a count that is a cycle old.
  localparam [4:0] SPACE_LIMIT = 5'd11;

  // Every entry is written from its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  reg  [16*68-1:0] storage_q;
  /* verilator lint_on MULTIDRIVEN */

  // Core side state
  reg  [4:0]  write_index_q;
  reg  [4:0]  write_gray_q;
  reg  [4:0]  read_binary_q;
  reg         core_request_q;
  reg         core_release_q;
  reg         core_zeroed_q;
  reg         core_acknowledge_q;
  reg         done_seen_q;

  // DSI side state
  reg  [4:0]  read_index_q;
  reg  [4:0]  read_gray_q;
  reg         dsi_request_q;
  reg         dsi_release_q;
  reg         dsi_acknowledge_q;
  reg         dsi_zeroed_q;
  reg         in_burst_q;
  reg         done_toggle_q;

  wire [4:0]  read_gray_sync;
  wire        dsi_request_sync;
  wire        dsi_acknowledge_sync;
  wire        done_sync;
  wire [4:0]  write_gray_sync;
  wire        core_request_sync;
  wire        core_acknowledge_sync;

  function [4:0] gray_to_binary;
    input [4:0] gray;
    integer bit_index;
    begin
      gray_to_binary[4] = gray[4];
      for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1)
        gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
    end
  endfunction

  // Crossings
  brg_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk (core_clk),
    .d   (read_gray_q),
    .q   (read_gray_sync)
  );

  brg_sync u_dsi_request_sync (
    .clk (core_clk),
    .d   (dsi_request_q),
    .q   (dsi_request_sync)
  );

  brg_sync u_dsi_acknowledge_sync (
    .clk (core_clk),
    .d   (dsi_acknowledge_q),
    .q   (dsi_acknowledge_sync)
  );

  brg_sync u_done_sync (
    .clk (core_clk),
    .d   (done_toggle_q),
    .q   (done_sync)
  );

  brg_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk (dsi_clk),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  brg_sync u_core_request_sync (
    .clk (dsi_clk),
    .d   (core_request_q),
    .q   (core_request_sync)
  );

  brg_sync u_core_acknowledge_sync (
    .clk (dsi_clk),
    .d   (core_acknowledge_q),
    .q   (core_acknowledge_sync)
  );

  // Core flush handshake. The write pointer returns to zero a cycle before the
  // request falls, so the DSI side, which starts reading when it sees the
  // request fall, never meets the old pointer.
  wire core_handshake = core_request_q & dsi_acknowledge_sync;
  wire core_clear = core_handshake | dsi_request_sync;
  wire write_enable = egress_write & egress_open & ~core_rst;

  always @(posedge core_clk) begin
    if (core_rst) begin
      core_request_q <= 1'b1;
      core_release_q <= 1'b0;
      core_zeroed_q <= 1'b0;
    end else begin
      core_zeroed_q <= core_handshake;
      if (core_handshake & core_zeroed_q) begin
        core_request_q <= 1'b0;
        core_release_q <= 1'b1;
      end else if (core_release_q & ~dsi_acknowledge_sync) begin
        core_release_q <= 1'b0;
      end
    end
  end

  // A cycle late on both edges, which only delays the formatter. Only the DSI
  // side's flush retires the bands that the window holds.
  always @(posedge core_clk) begin
    if (core_rst) begin
      egress_open <= 1'b0;
      egress_flush <= 1'b0;
    end else begin
      egress_open <= ~core_request_q & ~core_release_q & ~dsi_request_sync & ~core_acknowledge_q;
      egress_flush <= dsi_request_sync | core_acknowledge_q;
    end
  end

  // The write pointer is left alone through a core reset, because the DSI side
  // may still be reading until it has seen the request. It returns to zero only
  // once the other side has stopped looking at it.
  always @(posedge core_clk) begin
    core_acknowledge_q <= dsi_request_sync;
    if (core_clear) begin
      write_index_q <= 5'd0;
      write_gray_q <= 5'd0;
    end else begin
      if (write_enable)
        write_index_q <= write_index_q + 5'd1;
      write_gray_q <= write_index_q ^ {1'b0, write_index_q[4:1]};
    end
  end

  // Room for the formatter
  wire [4:0] used = write_index_q - read_binary_q;

  always @(posedge core_clk) begin
    read_binary_q <= gray_to_binary(read_gray_sync);
    egress_space <= (used <= SPACE_LIMIT);
  end

  // Done reports
  always @(posedge core_clk) begin
    done_seen_q <= done_sync;
    if (core_rst)
      burst_done <= 1'b0;
    else
      burst_done <= egress_open & (done_sync ^ done_seen_q);
  end

  // Storage
  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      wire entry_clk;

      brg_clock_gate u_entry_gate (
        .clk       (core_clk),
        .enable    (write_enable & (write_index_q[3:0] == entry)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk)
        storage_q[entry*68 +: 68] <= {egress_last, egress_bytes, egress_data};
    end
  endgenerate

  // DSI flush handshakes
  wire transfer = dsi_word_valid & dsi_word_ready;
  wire slot_free = ~dsi_word_valid | dsi_word_ready;
  wire run = ~dsi_request_q & ~dsi_release_q & ~core_request_sync & ~dsi_acknowledge_q;
  wire [4:0] write_binary = gray_to_binary(write_gray_sync);
  wire [67:0] entry_word = storage_q[read_index_q[3:0]*68 +: 68];
  wire load_word = slot_free & run & (write_binary != read_index_q);
  wire load_filler = slot_free & core_request_sync & in_burst_q;
  wire load = load_word | load_filler;
  wire dsi_flush_idle = core_request_sync & ~in_burst_q & ~dsi_word_valid;
  wire dsi_clear = (dsi_request_q & core_acknowledge_sync) | dsi_flush_idle;
  wire [4:0] read_next = read_index_q + 5'd1;

  always @(posedge dsi_clk) begin
    if (dsi_rst) begin
      dsi_request_q <= 1'b1;
      dsi_release_q <= 1'b0;
    end else if (dsi_request_q & core_acknowledge_sync) begin
      dsi_request_q <= 1'b0;
      dsi_release_q <= 1'b1;
    end else if (dsi_release_q & ~core_acknowledge_sync) begin
      dsi_release_q <= 1'b0;
    end
  end

  // Acknowledge a cycle after the read pointer is back at zero
  always @(posedge dsi_clk) begin
    dsi_zeroed_q <= dsi_flush_idle;
    dsi_acknowledge_q <= core_request_sync & dsi_zeroed_q;
  end

  always @(posedge dsi_clk) begin
    if (dsi_clear) begin
      read_index_q <= 5'd0;
      read_gray_q <= 5'd0;
    end else if (load_word & ~dsi_rst) begin
      read_index_q <= read_next;
      read_gray_q <= read_next ^ {1'b0, read_next[4:1]};
    end
  end

  // Word port
  wire port_clk;

  brg_clock_gate u_port_gate (
    .clk       (dsi_clk),
    .enable    (load | dsi_rst),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  // The filler is all zero with last set, and so is the word after reset
  always @(posedge port_clk)
    dsi_word_data <= (load_word & ~dsi_rst) ? entry_word[63:0] : 64'd0;

  always @(posedge port_clk) begin
    if (dsi_rst) begin
      dsi_word_last <= 1'b0;
      dsi_word_bytes <= 3'd0;
    end else if (load_word) begin
      dsi_word_last <= entry_word[67];
      dsi_word_bytes <= entry_word[66:64];
    end else begin
      dsi_word_last <= 1'b1;
      dsi_word_bytes <= 3'd0;
    end
  end

  always @(posedge dsi_clk) begin
    if (dsi_rst) begin
      dsi_word_valid <= 1'b0;
      in_burst_q <= 1'b0;
    end else if (load) begin
      dsi_word_valid <= 1'b1;
      in_burst_q <= load_word & ~entry_word[67];
    end else if (transfer) begin
      dsi_word_valid <= 1'b0;
    end
  end

  // The toggle is cleared only on the second cycle of a DSI reset, after the
  // flush request has gone out, so the core never takes the clear for a report.
  always @(posedge dsi_clk) begin
    if (dsi_rst) begin
      if (dsi_request_q)
        done_toggle_q <= 1'b0;
    end else if (transfer & dsi_word_last) begin
      done_toggle_q <= ~done_toggle_q;
    end
  end

endmodule
