// Pixel input registers, the two-clock ingress FIFO and the core-side stream decode.
// The pixel side writes every word it can into two 64 x 64 register files and
// passes its Gray write pointer to the core. The core side reads each word out,
// decodes configuration words, and follows the frame by its sof and eol flags so
// that only the words of the current frame go on, each with its line number.
// A reset of either side flushes the FIFO through a request and acknowledge
// pair, and each side holds its pointer until the other has stopped reading it.
module brg_ingress (
  input  wire        pix_clk,
  input  wire        pix_rst,
  input  wire        pixel_valid,
  input  wire [95:0] pixel_data,
  input  wire        pixel_sof,
  input  wire        pixel_eol,
  input  wire        pixel_cfg,

  input  wire        core_clk,
  input  wire        core_rst,
  input  wire        scan_en,

  output reg         word_valid,
  output reg  [95:0] word_data,
  output reg         word_first,
  output reg         word_eol,
  output reg  [10:0] word_line,
  output reg  [11:0] frame_width,
  output reg  [3:0]  frame_config,
  output reg         config_advance,

  output reg         cfg_reject,
  output reg         cfg_enable_write,
  output reg  [3:0]  cfg_enable,
  output reg  [3:0]  cfg_clear,
  output wire        cfg_te_write,
  output wire        cfg_te_polarity,
  output wire        cfg_te_both,
  output reg         fifo_overflow
);

  reg  [98:0] pixel_word_q;
  reg         write_enable_q;
  reg  [5:0]  write_address_q;
  reg  [6:0]  write_pointer_q;
  reg  [6:0]  write_gray_q;
  reg         pixel_request_q;
  reg         pixel_flushed_q;
  reg         pixel_ack_q;
  reg         overflow_toggle_q;

  wire [6:0]  read_gray_pixel;
  wire [6:0]  read_pointer_pixel;
  wire        core_request_pixel;
  wire        core_ack_pixel;
  wire        pixel_word_clk;
  wire        fifo_full;
  wire        pixel_open;
  wire        pixel_accept;
  wire        pixel_lost;
  wire        write_pointer_clear;
  wire [63:0] read_data_low;
  // The second register file stores 35 bits; its upper read bits are left open
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] read_data_high;
  /* verilator lint_on UNUSEDSIGNAL */

  reg         read_enable_q;
  reg  [5:0]  read_address_q;
  reg  [6:0]  read_pointer_q;
  reg  [6:0]  read_gray_q;
  reg         core_request_q;
  reg         core_flushed_q;
  reg         core_ack_q;
  reg         read_stage_q;
  reg         capture_valid_q;
  reg  [98:0] capture_q;
  reg         overflow_level_q;

  wire [6:0]  write_gray_core;
  wire [6:0]  write_pointer_core;
  wire        pixel_request_core;
  wire        pixel_ack_core;
  wire        overflow_toggle_core;
  wire        capture_clk;
  wire        core_open;
  wire        read_issue;
  wire        read_pointer_clear;

  // Pixel side

  brg_sync #(.WIDTH(7)) u_read_pointer_sync (
    .clk (pix_clk),
    .d   (read_gray_q),
    .q   (read_gray_pixel)
  );

  brg_sync u_core_request_sync (
    .clk (pix_clk),
    .d   (core_request_q),
    .q   (core_request_pixel)
  );

  brg_sync u_core_ack_sync (
    .clk (pix_clk),
    .d   (core_ack_q),
    .q   (core_ack_pixel)
  );

  assign read_pointer_pixel[6] = read_gray_pixel[6];
  assign read_pointer_pixel[5] = read_pointer_pixel[6] ^ read_gray_pixel[5];
  assign read_pointer_pixel[4] = read_pointer_pixel[5] ^ read_gray_pixel[4];
  assign read_pointer_pixel[3] = read_pointer_pixel[4] ^ read_gray_pixel[3];
  assign read_pointer_pixel[2] = read_pointer_pixel[3] ^ read_gray_pixel[2];
  assign read_pointer_pixel[1] = read_pointer_pixel[2] ^ read_gray_pixel[1];
  assign read_pointer_pixel[0] = read_pointer_pixel[1] ^ read_gray_pixel[0];

  assign fifo_full = (write_pointer_q[6] != read_pointer_pixel[6]) && (write_pointer_q[5:0] == read_pointer_pixel[5:0]);

  // Words are taken from the first cycle out of reset once our own flush has
  // been acknowledged, and never while the core side is flushing.
  assign pixel_open = ~pix_rst & ~core_request_pixel & (pixel_flushed_q | ~pixel_request_q);
  assign pixel_accept = pixel_valid & pixel_open & ~fifo_full;
  assign pixel_lost = pixel_valid & pixel_open & fifo_full;
  assign write_pointer_clear = core_request_pixel | (pixel_request_q & ~pixel_flushed_q & core_ack_pixel);

  // Port registers, also the FIFO write data
  brg_clock_gate u_pixel_word_gate (
    .clk       (pix_clk),
    .enable    (pixel_valid),
    .scan_en   (scan_en),
    .gated_clk (pixel_word_clk)
  );

  always @(posedge pixel_word_clk) begin
    pixel_word_q <= {pixel_cfg, pixel_eol, pixel_sof, pixel_data};
  end

  // Write pointer
  always @(posedge pix_clk) begin
    write_enable_q <= pixel_accept;
    write_address_q <= write_pointer_q[5:0];

    if (write_pointer_clear) begin
      write_pointer_q <= 7'd0;
      write_gray_q <= 7'd0;
      overflow_toggle_q <= 1'b0;
    end else begin
      if (pixel_accept) begin
        write_pointer_q <= write_pointer_q + 7'd1;
      end
      write_gray_q <= write_pointer_q ^ {1'b0, write_pointer_q[6:1]};
      if (pixel_lost) begin
        overflow_toggle_q <= ~overflow_toggle_q;
      end
    end
  end

  // Flush handshake
  always @(posedge pix_clk) begin
    pixel_request_q <= pix_rst | (pixel_request_q & ~pixel_flushed_q);
    pixel_flushed_q <= pixel_request_q & core_ack_pixel;
    pixel_ack_q <= core_request_pixel;
  end

  // Storage
  brg_fifo_ram u_fifo_ram0 (
    .write_clk     (pix_clk),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (pixel_word_q[63:0]),
    .read_clk      (core_clk),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_data_low)
  );

  brg_fifo_ram u_fifo_ram1 (
    .write_clk     (pix_clk),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    ({29'd0, pixel_word_q[98:64]}),
    .read_clk      (core_clk),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_data_high)
  );

  // Core side

  brg_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray_q),
    .q   (write_gray_core)
  );

  brg_sync u_pixel_request_sync (
    .clk (core_clk),
    .d   (pixel_request_q),
    .q   (pixel_request_core)
  );

  brg_sync u_pixel_ack_sync (
    .clk (core_clk),
    .d   (pixel_ack_q),
    .q   (pixel_ack_core)
  );

  brg_sync u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_toggle_q),
    .q   (overflow_toggle_core)
  );

  assign write_pointer_core[6] = write_gray_core[6];
  assign write_pointer_core[5] = write_pointer_core[6] ^ write_gray_core[5];
  assign write_pointer_core[4] = write_pointer_core[5] ^ write_gray_core[4];
  assign write_pointer_core[3] = write_pointer_core[4] ^ write_gray_core[3];
  assign write_pointer_core[2] = write_pointer_core[3] ^ write_gray_core[2];
  assign write_pointer_core[1] = write_pointer_core[2] ^ write_gray_core[1];
  assign write_pointer_core[0] = write_pointer_core[1] ^ write_gray_core[0];

  assign core_open = ~core_rst & ~pixel_request_core & (core_flushed_q | ~core_request_q);
  // A read every other cycle at most, so the packer always has a free cycle
  // after each word for the tail of a line.
  assign read_issue = core_open & ~read_enable_q & (write_pointer_core != read_pointer_q);
  assign read_pointer_clear = pixel_request_core | (core_request_q & ~core_flushed_q & pixel_ack_core);

  // Read pointer
  always @(posedge core_clk) begin
    read_enable_q <= read_issue;
    read_address_q <= read_pointer_q[5:0];

    if (read_pointer_clear) begin
      read_pointer_q <= 7'd0;
      read_gray_q <= 7'd0;
    end else begin
      if (read_issue) begin
        read_pointer_q <= read_pointer_q + 7'd1;
      end
      read_gray_q <= read_pointer_q ^ {1'b0, read_pointer_q[6:1]};
    end
  end

  // Flush handshake
  always @(posedge core_clk) begin
    core_request_q <= core_rst | (core_request_q & ~core_flushed_q);
    core_flushed_q <= core_request_q & pixel_ack_core;
    core_ack_q <= pixel_request_core;
  end

  // Read data capture, straight from the macros
  brg_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (read_stage_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture_q <= {read_data_high[34:0], read_data_low};
  end

  always @(posedge core_clk) begin
    read_stage_q <= read_enable_q & core_open;
    capture_valid_q <= read_stage_q & core_open;
  end

  // Lost words, counted on the pixel side
  always @(posedge core_clk) begin
    overflow_level_q <= overflow_toggle_core;
    fifo_overflow <= core_open & (overflow_toggle_core ^ overflow_level_q);
  end

  // Stream decode

  wire [95:0] capture_data = capture_q[95:0];
  wire        capture_sof = capture_q[96];
  wire        capture_eol = capture_q[97];
  wire        capture_cfg = capture_q[98];

  reg         frame_active_q;
  reg  [10:0] line_q;
  reg  [8:0]  frame_last_row_q;
  reg         size_pending_q;
  reg  [11:0] pending_width_q;
  reg  [8:0]  pending_last_row_q;

  wire        pixel_word = capture_valid_q & core_open & ~capture_cfg;
  wire        config_word = capture_valid_q & core_open & capture_cfg;
  wire        frame_start = pixel_word & capture_sof;
  wire        frame_word = pixel_word & (capture_sof | frame_active_q);
  wire        last_line = (line_q[10:2] == frame_last_row_q) & (line_q[1:0] == 2'd3);
  wire        frame_end = pixel_word & ~capture_sof & frame_active_q & capture_eol & last_line;
  wire        size_apply = frame_start & size_pending_q;

  // Frame and line
  always @(posedge core_clk) begin
    if (~core_open) begin
      frame_active_q <= 1'b0;
    end else if (frame_start) begin
      frame_active_q <= 1'b1;
    end else if (frame_end) begin
      frame_active_q <= 1'b0;
    end

    if (core_rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= frame_word;
    end
  end

  wire line_clk;

  brg_clock_gate u_line_gate (
    .clk       (core_clk),
    .enable    (frame_word & (capture_sof | capture_eol)),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always @(posedge line_clk) begin
    if (capture_sof) begin
      line_q <= {10'd0, capture_eol};
    end else begin
      line_q <= line_q + 11'd1;
    end
  end

  // Word to the packer
  wire word_clk;

  brg_clock_gate u_word_gate (
    .clk       (core_clk),
    .enable    (frame_word),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always @(posedge word_clk) begin
    word_data <= capture_data;
    word_first <= capture_sof;
    word_eol <= capture_eol;
    word_line <= capture_sof ? 11'd0 : line_q;
  end

  // Configuration word
  wire [11:0] cfg_width = capture_data[11:0];
  wire [11:0] cfg_height = capture_data[23:12];
  wire        cfg_size_write = capture_data[24];
  wire        cfg_enable_bit = capture_data[29];
  wire        cfg_te_bit = capture_data[35];
  wire        cfg_reserved = |capture_data[95:37];
  wire        width_legal = (cfg_width[1:0] == 2'd0) & (cfg_width >= 12'd32) & (cfg_width <= 12'd1920);
  wire        height_legal = (cfg_height[1:0] == 2'd0) & (cfg_height >= 12'd4) & (cfg_height <= 12'd1080);
  wire        cfg_bad = cfg_reserved | frame_active_q | (cfg_size_write & ~(width_legal & height_legal));
  wire        cfg_accept = config_word & ~cfg_bad;
  wire        size_write = cfg_accept & cfg_size_write;

  // The TE fields go to the status unit unregistered, so that their only
  // registers are the two in u_status.
  assign cfg_te_write = cfg_accept & cfg_te_bit;
  assign cfg_te_polarity = capture_data[34];
  assign cfg_te_both = capture_data[36];

  always @(posedge core_clk) begin
    cfg_enable <= capture_data[28:25];

    if (core_rst) begin
      cfg_reject <= 1'b0;
      cfg_enable_write <= 1'b0;
      cfg_clear <= 4'd0;
      size_pending_q <= 1'b0;
    end else begin
      cfg_reject <= config_word & cfg_bad;
      cfg_enable_write <= cfg_accept & cfg_enable_bit;
      cfg_clear <= cfg_accept ? capture_data[33:30] : 4'd0;
      if (size_write) begin
        size_pending_q <= 1'b1;
      end else if (frame_start) begin
        size_pending_q <= 1'b0;
      end
    end
  end

  wire pending_clk;

  brg_clock_gate u_pending_gate (
    .clk       (core_clk),
    .enable    (size_write),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always @(posedge pending_clk) begin
    pending_width_q <= cfg_width;
    pending_last_row_q <= cfg_height[10:2] - 9'd1;
  end

  // Frame size, taken at the frame start after a size write
  wire size_clk;

  brg_clock_gate u_size_gate (
    .clk       (core_clk),
    .enable    (core_rst | size_apply),
    .scan_en   (scan_en),
    .gated_clk (size_clk)
  );

  always @(posedge size_clk) begin
    if (core_rst) begin
      frame_width <= 12'd1920;
      frame_last_row_q <= 9'd269;
    end else begin
      frame_width <= pending_width_q;
      frame_last_row_q <= pending_last_row_q;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      frame_config <= 4'd0;
      config_advance <= 1'b0;
    end else begin
      config_advance <= size_apply;
      if (size_apply) begin
        frame_config <= frame_config + 4'd1;
      end
    end
  end

endmodule
