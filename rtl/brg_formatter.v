// Packet formatter and byte aligner for the windows of a band.
// Each window becomes CASET, PASET and a memory write whose pixels are read
// from the band buffer one word at a time, while the first read overlaps the
// header tokens. Tokens of up to eight bytes pass a byte shifter and are merged
// into 64-bit egress words behind the bytes already queued, and the newest
// full word is held back so that a burst can always end with its last word.
module brg_formatter (
  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         scan_en,

  input  wire         window_valid,
  output wire         window_ready,
  input  wire [3:0]   window_first_column,
  input  wire [3:0]   window_last_column,
  input  wire [11:0]  window_width,
  input  wire [8:0]   window_row,
  input  wire         window_buffer,
  input  wire         window_final,
  input  wire         window_cut,
  output wire         burst_open,
  output reg          band_finished,

  output reg          read_valid,
  output reg          read_buffer,
  output reg  [1:0]   read_line,
  output reg  [7:0]   read_word,
  input  wire         read_ready,
  input  wire         read_data_valid,
  input  wire [255:0] read_data,

  input  wire         egress_open,
  input  wire         egress_space,
  output reg          egress_write,
  output reg  [63:0]  egress_data,
  output reg          egress_last,
  output reg  [2:0]   egress_bytes
);

  localparam [3:0] IDLE       = 4'd0;
  localparam [3:0] PREAMBLE0  = 4'd1;
  localparam [3:0] PREAMBLE1  = 4'd2;
  localparam [3:0] PREAMBLE2  = 4'd3;
  localparam [3:0] PREAMBLE3  = 4'd4;
  localparam [3:0] PIXELS     = 4'd5;
  localparam [3:0] CHECK_WAIT = 4'd6;
  localparam [3:0] CHECK      = 4'd7;
  localparam [3:0] NEXT       = 4'd8;
  localparam [3:0] CLOSE      = 4'd9;

  // DSI long packet constants
  localparam [7:0]  DATA_ID      = 8'h39;
  localparam [7:0]  CASET        = 8'h2A;
  localparam [7:0]  PASET        = 8'h2B;
  localparam [7:0]  MEMORY_WRITE = 8'h2C;

  // Fixed values: the ECC of a header with word count 5, and the checksum
  // state after the command byte 0x2C
  localparam [7:0]  SHORT_ECC    = 8'h36;
  localparam [15:0] CHECK_START  = 16'he4e9;

  // CRC-16, polynomial 0x8408 reflected, one byte
  function [15:0] crc_byte;
    input [15:0] state;
    input [7:0]  data;
    integer bit_index;
    reg [15:0] crc;
    begin
      crc = state;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        crc = {1'b0, crc[15:1]} ^ (16'h8408 & {16{crc[0] ^ data[bit_index]}});
      crc_byte = crc;
    end
  endfunction

  function [15:0] crc_word;
    input [15:0] state;
    input [63:0] data;
    input        wide;
    reg [15:0] crc;
    begin
      crc = crc_byte(state, data[7:0]);
      crc = crc_byte(crc, data[15:8]);
      crc = crc_byte(crc, data[23:16]);
      crc = crc_byte(crc, data[31:24]);
      if (wide) begin
        crc = crc_byte(crc, data[39:32]);
        crc = crc_byte(crc, data[47:40]);
        crc = crc_byte(crc, data[55:48]);
        crc = crc_byte(crc, data[63:56]);
      end
      crc_word = crc;
    end
  endfunction

  // Taps of one checksum bit on the data and on the previous state, so that
  // each bit becomes a balanced XOR tree rather than a chain of byte steps
  function [63:0] data_taps;
    input [3:0] out_bit;
    input       wide;
    integer index;
    reg [15:0] crc;
    begin
      data_taps = 64'd0;
      for (index = 0; index < 64; index = index + 1) begin
        crc = crc_word(16'd0, 64'd1 << index, wide);
        data_taps[index] = crc[out_bit];
      end
    end
  endfunction

  function [15:0] state_taps;
    input [3:0] out_bit;
    input       wide;
    integer index;
    reg [15:0] crc;
    begin
      state_taps = 16'd0;
      for (index = 0; index < 16; index = index + 1) begin
        crc = crc_word(16'd1 << index, 64'd0, wide);
        state_taps[index] = crc[out_bit];
      end
    end
  endfunction

  function [15:0] crc_short;
    input [7:0] command;
    input [7:0] byte1;
    input [7:0] byte2;
    input [7:0] byte3;
    input [7:0] byte4;
    reg [15:0] crc;
    begin
      crc = crc_byte(16'hffff, command);
      crc = crc_byte(crc, byte1);
      crc = crc_byte(crc, byte2);
      crc = crc_byte(crc, byte3);
      crc_short = crc_byte(crc, byte4);
    end
  endfunction

  // Header ECC over {word count, data identifier}
  function [7:0] header_ecc;
    input [23:0] d;
    begin
      header_ecc[0] = d[0] ^ d[1] ^ d[2] ^ d[4] ^ d[5] ^ d[7] ^ d[10] ^ d[11] ^ d[13] ^ d[16] ^ d[20] ^ d[21] ^ d[22] ^ d[23];
      header_ecc[1] = d[0] ^ d[1] ^ d[3] ^ d[4] ^ d[6] ^ d[8] ^ d[10] ^ d[12] ^ d[14] ^ d[17] ^ d[20] ^ d[21] ^ d[22] ^ d[23];
      header_ecc[2] = d[0] ^ d[2] ^ d[3] ^ d[5] ^ d[6] ^ d[9] ^ d[11] ^ d[12] ^ d[15] ^ d[18] ^ d[20] ^ d[21] ^ d[22];
      header_ecc[3] = d[1] ^ d[2] ^ d[3] ^ d[7] ^ d[8] ^ d[9] ^ d[13] ^ d[14] ^ d[15] ^ d[19] ^ d[20] ^ d[21] ^ d[23];
      header_ecc[4] = d[4] ^ d[5] ^ d[6] ^ d[7] ^ d[8] ^ d[9] ^ d[16] ^ d[17] ^ d[18] ^ d[19] ^ d[20] ^ d[22] ^ d[23];
      header_ecc[5] = d[10] ^ d[11] ^ d[12] ^ d[13] ^ d[14] ^ d[15] ^ d[16] ^ d[17] ^ d[18] ^ d[19] ^ d[21] ^ d[22] ^ d[23];
      header_ecc[7:6] = 2'b00;
    end
  endfunction

  reg  [3:0]   state_q;
  reg  [2:0]   offset_q;
  reg          started_q;

  reg  [3:0]   first_column_q;
  reg  [7:0]   first_word_q;
  reg  [10:0]  last_pixel_q;
  reg  [8:0]   row_q;
  reg          final_q;
  reg  [15:0]  caset_check_q;
  reg  [15:0]  paset_check_q;
  reg  [10:0]  line_end_q;
  reg  [10:0]  pixels_q;
  reg  [15:0]  word_count_q;
  reg  [7:0]   word_count_ecc_q;

  reg          read_pending_q;
  reg  [255:0] word_q;
  reg          word_valid_q;
  reg          word_line_end_q;
  reg          word_window_end_q;
  reg  [1:0]   chunk_q;

  reg          token_valid_q;
  reg  [63:0]  token_data_q;
  reg  [3:0]   token_count_q;
  reg  [2:0]   token_offset_q;
  reg          token_held_q;
  reg          token_spill_q;
  reg          token_close_q;
  reg          token_pixel_q;
  reg          token_check_q;
  reg          token_start_q;

  reg  [15:0]  check_term_q;
  reg          check_update_q;
  reg          check_wide_q;
  reg  [15:0]  check_q;

  reg          shifted_valid_q;
  reg  [119:0] shifted_q;
  reg          shifted_held_q;
  reg          shifted_spill_q;
  reg          shifted_close_q;
  reg  [2:0]   shifted_offset_q;

  reg  [63:0]  carry_q;

  // Window hand-over
  wire accept = window_valid & window_ready;
  wire window_live = (state_q >= PREAMBLE0) & (state_q <= PIXELS);
  wire clear = core_rst | ~egress_open;

  assign window_ready = ((state_q == IDLE) | (state_q == NEXT)) & ~read_valid & ~read_pending_q & ~window_cut & egress_open;

  // Window geometry
  wire        column_whole = ({1'b0, window_last_column} < window_width[11:7]);
  wire [10:0] width_last = window_width[10:0] - 11'd1;
  wire [7:0]  first_word = {1'b0, window_first_column, 3'd0} + {2'd0, window_first_column, 2'd0};
  wire        setup_clk;

  brg_clock_gate u_setup_gate (
    .clk       (core_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (setup_clk)
  );

  always @(posedge setup_clk) begin
    first_column_q <= window_first_column;
    first_word_q <= first_word;
    last_pixel_q <= column_whole ? {window_last_column, 7'h7f} : width_last;
    row_q <= window_row;
    final_q <= window_final;
  end

  // Header fields, settled one to three cycles after the window is taken
  wire [10:0] first_pixel = {first_column_q, 7'd0};

  always @(posedge core_clk) begin
    caset_check_q <= crc_short(CASET, {5'd0, first_pixel[10:8]}, first_pixel[7:0], {5'd0, last_pixel_q[10:8]}, last_pixel_q[7:0]);
    paset_check_q <= crc_short(PASET, {5'd0, row_q[8:6]}, {row_q[5:0], 2'b00}, {5'd0, row_q[8:6]}, {row_q[5:0], 2'b11});
    line_end_q <= {1'b0, last_pixel_q[10:2], 1'b0} + {2'd0, last_pixel_q[10:2]} + 11'd2;
    pixels_q <= last_pixel_q + 11'd1 - first_pixel;
    word_count_q <= {2'd0, pixels_q, 3'd0} + {3'd0, pixels_q, 2'd0} + 16'd1;
    word_count_ecc_q <= header_ecc({word_count_q, DATA_ID});
  end

  // Band word reads, one outstanding at a time
  wire [7:0] last_word = line_end_q[10:3];
  wire       word_is_line_end = (read_word == last_word);
  wire [1:0] final_chunk = word_line_end_q ? line_end_q[2:1] : 2'd3;
  wire       chunk_last = (chunk_q == final_chunk);
  wire [3:0] chunk_count = (word_line_end_q & chunk_last & ~line_end_q[0]) ? 4'd4 : 4'd8;
  wire [63:0] chunk_data = word_q[chunk_q * 64 +: 64];
  wire       capture = read_data_valid & read_pending_q & window_live;

  reg         send;
  reg  [63:0] send_data;
  reg  [3:0]  send_count;
  reg         send_close;
  reg         send_pixel;
  reg         send_check;
  reg         send_start;
  reg         send_open;
  reg         send_finish;
  reg  [3:0]  state_next;

  wire chunk_done = send & send_pixel & chunk_last;
  wire launch = chunk_done & ~word_window_end_q;
  wire address_clk;

  brg_clock_gate u_address_gate (
    .clk       (core_clk),
    .enable    (accept | launch),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always @(posedge address_clk) begin
    if (accept) begin
      read_buffer <= window_buffer;
      read_line <= 2'd0;
      read_word <= first_word;
    end else if (word_line_end_q) begin
      read_line <= read_line + 2'd1;
      read_word <= first_word_q;
    end else begin
      read_word <= read_word + 8'd1;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      if (read_valid & read_ready)
        read_pending_q <= 1'b1;
      else if (read_data_valid)
        read_pending_q <= 1'b0;

      if (~egress_open)
        read_valid <= 1'b0;
      else if (accept | launch)
        read_valid <= 1'b1;
      else if (read_ready | ~window_live)
        read_valid <= 1'b0;
    end
  end

  // Word being cut into tokens
  wire word_clk;

  brg_clock_gate u_word_gate (
    .clk       (core_clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always @(posedge word_clk)
    word_q <= read_data;

  always @(posedge core_clk) begin
    if (clear | ~window_live) begin
      word_valid_q <= 1'b0;
    end else if (capture) begin
      word_valid_q <= 1'b1;
      word_line_end_q <= word_is_line_end;
      word_window_end_q <= word_is_line_end & (read_line == 2'd3);
      chunk_q <= 2'd0;
    end else if (send & send_pixel) begin
      word_valid_q <= ~chunk_last;
      chunk_q <= chunk_q + 2'd1;
    end
  end

  // Token sequence of a window. A drop lets the packet in flight finish, so
  // the second and third preamble tokens stop at the end of CASET or PASET.
  wire [10:0] x1 = last_pixel_q;
  wire [63:0] preamble0 = {5'd0, x1[10:8], first_pixel[7:0], 5'd0, first_pixel[10:8], CASET, SHORT_ECC, 8'h00, 8'h05, DATA_ID};
  wire [63:0] preamble1 = {PASET, SHORT_ECC, 8'h00, 8'h05, DATA_ID, caset_check_q, x1[7:0]};
  wire [63:0] preamble2 = {word_count_q[7:0], DATA_ID, paset_check_q, row_q[5:0], 2'b11, 5'd0, row_q[8:6], row_q[5:0], 2'b00, 5'd0, row_q[8:6]};
  wire [63:0] preamble3 = {40'd0, MEMORY_WRITE, word_count_ecc_q, word_count_q[15:8]};
  wire        go = egress_space & egress_open;

  always @(*) begin
    send = 1'b0;
    send_data = 64'd0;
    send_count = 4'd0;
    send_close = 1'b0;
    send_pixel = 1'b0;
    send_check = 1'b0;
    send_start = 1'b0;
    send_open = 1'b0;
    send_finish = 1'b0;
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (accept)
          state_next = PREAMBLE0;
      end
      PREAMBLE0: begin
        if (window_cut) begin
          state_next = started_q ? CLOSE : IDLE;
          send_finish = ~started_q & egress_open;
        end else if (go) begin
          send = 1'b1;
          send_data = preamble0;
          send_count = 4'd8;
          send_open = ~started_q;
          state_next = PREAMBLE1;
        end
      end
      PREAMBLE1: begin
        if (go) begin
          send = 1'b1;
          send_data = preamble1;
          send_count = window_cut ? 4'd3 : 4'd8;
          state_next = window_cut ? CLOSE : PREAMBLE2;
        end
      end
      PREAMBLE2: begin
        if (go) begin
          send = 1'b1;
          send_data = preamble2;
          send_count = window_cut ? 4'd6 : 4'd8;
          state_next = window_cut ? CLOSE : PREAMBLE3;
        end
      end
      PREAMBLE3: begin
        if (go) begin
          send = 1'b1;
          send_data = preamble3;
          send_count = 4'd3;
          send_start = 1'b1;
          state_next = PIXELS;
        end
      end
      PIXELS: begin
        if (go & word_valid_q) begin
          send = 1'b1;
          send_data = chunk_data;
          send_count = chunk_count;
          send_pixel = 1'b1;
          if (chunk_last & word_window_end_q)
            state_next = CHECK_WAIT;
        end
      end
      CHECK_WAIT: begin
        state_next = CHECK;
      end
      CHECK: begin
        if (go) begin
          send = 1'b1;
          send_count = 4'd2;
          send_check = 1'b1;
          state_next = (final_q | window_cut) ? CLOSE : NEXT;
        end
      end
      NEXT: begin
        if (window_cut)
          state_next = CLOSE;
        else if (accept)
          state_next = PREAMBLE0;
      end
      default: begin
        // CLOSE
        if (go) begin
          send = 1'b1;
          send_close = 1'b1;
          send_finish = 1'b1;
          state_next = IDLE;
        end
      end
    endcase
  end

  assign burst_open = send_open;

  // Running byte position in the burst
  wire [3:0] fill = {1'b0, offset_q} + send_count;

  always @(posedge core_clk) begin
    if (clear) begin
      state_q <= IDLE;
      offset_q <= 3'd0;
      started_q <= 1'b0;
      token_valid_q <= 1'b0;
      band_finished <= 1'b0;
    end else begin
      state_q <= state_next;
      token_valid_q <= send;
      band_finished <= send_finish;
      if (send) begin
        offset_q <= send_close ? 3'd0 : fill[2:0];
        started_q <= ~send_close;
      end
    end
  end

  // Token register
  wire token_clk;

  brg_clock_gate u_token_gate (
    .clk       (core_clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (token_clk)
  );

  always @(posedge token_clk)
    token_data_q <= send_data;

  always @(posedge core_clk) begin
    token_count_q <= send_count;
    token_offset_q <= offset_q;
    token_held_q <= started_q & (offset_q == 3'd0);
    token_spill_q <= (fill > 4'd8);
    token_close_q <= send_close;
    token_pixel_q <= send_pixel;
    token_check_q <= send_check;
    token_start_q <= send_start;
  end

  // Payload checksum: data term first, then the state term
  wire [15:0] term_wide;
  wire [15:0] term_narrow;
  wire [15:0] state_wide;
  wire [15:0] state_narrow;

  genvar out_bit;
  generate
    for (out_bit = 0; out_bit < 16; out_bit = out_bit + 1) begin : g_check
      localparam [3:0]  TAP = out_bit;
      localparam [63:0] WIDE_DATA = data_taps(TAP, 1'b1);
      localparam [63:0] NARROW_DATA = data_taps(TAP, 1'b0);
      localparam [15:0] WIDE_STATE = state_taps(TAP, 1'b1);
      localparam [15:0] NARROW_STATE = state_taps(TAP, 1'b0);

      assign term_wide[out_bit] = ^(token_data_q & WIDE_DATA);
      assign term_narrow[out_bit] = ^(token_data_q & NARROW_DATA);
      assign state_wide[out_bit] = ^(check_q & WIDE_STATE);
      assign state_narrow[out_bit] = ^(check_q & NARROW_STATE);
    end
  endgenerate

  wire term_clk;

  brg_clock_gate u_term_gate (
    .clk       (core_clk),
    .enable    (token_valid_q & token_pixel_q),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always @(posedge term_clk) begin
    check_term_q <= token_count_q[3] ? term_wide : term_narrow;
    check_wide_q <= token_count_q[3];
  end

  wire check_clk;
  wire check_load = (token_valid_q & token_start_q) | check_update_q;

  brg_clock_gate u_check_gate (
    .clk       (core_clk),
    .enable    (check_load),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always @(posedge check_clk) begin
    if (token_valid_q & token_start_q)
      check_q <= CHECK_START;
    else
      check_q <= (check_wide_q ? state_wide : state_narrow) ^ check_term_q;
  end

  always @(posedge core_clk) begin
    if (clear)
      check_update_q <= 1'b0;
    else
      check_update_q <= token_valid_q & token_pixel_q;
  end

  // Byte shifter, one multiplexer stage per offset bit
  wire [7:0]   byte_enable = 8'hff >> (4'd8 - token_count_q);
  wire [63:0]  source = (token_data_q & {{8{byte_enable[7]}}, {8{byte_enable[6]}}, {8{byte_enable[5]}}, {8{byte_enable[4]}},
                                        {8{byte_enable[3]}}, {8{byte_enable[2]}}, {8{byte_enable[1]}}, {8{byte_enable[0]}}})
                       | {48'd0, check_q & {16{token_check_q}}};
  wire [71:0]  shift_one = token_offset_q[0] ? {source, 8'd0} : {8'd0, source};
  wire [87:0]  shift_two = token_offset_q[1] ? {shift_one, 16'd0} : {16'd0, shift_one};
  wire [119:0] shift_four = token_offset_q[2] ? {shift_two, 32'd0} : {32'd0, shift_two};
  wire         shifted_clk;

  brg_clock_gate u_shifted_gate (
    .clk       (core_clk),
    .enable    (token_valid_q),
    .scan_en   (scan_en),
    .gated_clk (shifted_clk)
  );

  always @(posedge shifted_clk)
    shifted_q <= shift_four;

  always @(posedge core_clk) begin
    if (clear)
      shifted_valid_q <= 1'b0;
    else
      shifted_valid_q <= token_valid_q;
    shifted_held_q <= token_held_q;
    shifted_spill_q <= token_spill_q;
    shifted_close_q <= token_close_q;
    shifted_offset_q <= token_offset_q;
  end

  // Merge into the carry word
  wire [63:0] low = shifted_q[63:0];
  wire [63:0] high = {8'd0, shifted_q[119:64]};
  wire [63:0] joined = carry_q | low;
  wire        emit = shifted_valid_q & (shifted_close_q | shifted_held_q | shifted_spill_q);
  wire        carry_clk;

  brg_clock_gate u_carry_gate (
    .clk       (core_clk),
    .enable    (shifted_valid_q | clear),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always @(posedge carry_clk) begin
    if (clear | shifted_close_q)
      carry_q <= 64'd0;
    else if (shifted_held_q)
      carry_q <= low;
    else if (shifted_spill_q)
      carry_q <= high;
    else
      carry_q <= joined;
  end

  // Egress word
  wire output_clk;

  brg_clock_gate u_output_gate (
    .clk       (core_clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always @(posedge output_clk) begin
    egress_data <= (shifted_close_q | shifted_held_q) ? carry_q : joined;
    egress_last <= shifted_close_q;
    egress_bytes <= shifted_close_q ? shifted_offset_q : 3'd0;
  end

  always @(posedge core_clk) begin
    if (clear)
      egress_write <= 1'b0;
    else
      egress_write <= emit;
  end

endmodule
