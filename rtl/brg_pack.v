// Gearbox from 96-bit pixel words to 256-bit band-buffer words.
// Each word of a line is placed at byte 12 n mod 32 of the word being built,
// so eight input words make three band words. The last word of a line is
// padded with zeros, and when a line ends with bytes left over, they go out as
// a second write in the next cycle, which the ingress always leaves free.
// Bands alternate between the two buffers, changing after each completed band.
module brg_pack (
  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         scan_en,

  input  wire         word_valid,
  input  wire [95:0]  word_data,
  input  wire         word_first,
  input  wire         word_eol,
  input  wire [10:0]  word_line,
  input  wire [11:0]  frame_width,
  input  wire [3:0]   frame_config,

  output reg          write_valid,
  output reg          write_buffer,
  output reg  [1:0]   write_bank,
  output reg  [7:0]   write_address,
  output reg  [255:0] write_data,
  output reg  [3:0]   write_column,

  output reg          band_start,
  output reg          band_end,
  output reg          band_buffer,
  output reg  [8:0]   band_row,
  output reg  [11:0]  band_width,
  output reg  [3:0]   band_config
);

  reg  [8:0]   count_q;
  reg  [255:0] acc_q;
  reg          tail_pending_q;
  reg  [1:0]   tail_line_q;
  reg  [3:0]   column_q;
  reg  [3:0]   column_word_q;
  reg  [1:0]   bank_q;
  reg  [5:0]   slot_q;
  reg          buffer_q;
  reg          accept_ready_q;
  reg          last_ready_q;
  reg  [7:0]   phase_q;
  reg  [351:0] placed;

  wire         count_clk;
  wire         index_clk;
  wire         acc_clk;
  wire         write_clk;
  wire         band_clk;

  // Position in the line. The ingress leaves a cycle between words, so the
  // decisions for the next word are made from the count a cycle ahead. A first
  // word is always taken and never the last of its line (widths of 32 and up).
  wire [9:0]   width_words = frame_width[11:2];
  wire [8:0]   count_now = word_first ? 9'd0 : count_q;
  wire         accept = word_valid & (word_first | accept_ready_q);
  wire         last_word = ~word_first & last_ready_q;
  wire         line_end = accept & (word_eol | last_word);
  wire [7:0]   phase = word_first ? 8'd1 : phase_q;
  wire         word_full = phase[2] | phase[5] | phase[7];
  wire         has_tail = phase[2] | phase[5];

  always @(posedge core_clk) begin
    accept_ready_q <= ({1'b0, count_q} < width_words);
    last_ready_q <= ({1'b0, count_q} == (width_words - 10'd1));
    phase_q <= 8'd1 << count_q[2:0];
  end

  // Byte placement
  always @(*) begin
    placed = {352{phase[0]}} & {256'd0, word_data};
    placed = placed | ({352{phase[1]}} & {160'd0, word_data, 96'd0});
    placed = placed | ({352{phase[2]}} & {64'd0, word_data, 192'd0});
    placed = placed | ({352{phase[3]}} & {224'd0, word_data, 32'd0});
    placed = placed | ({352{phase[4]}} & {128'd0, word_data, 128'd0});
    placed = placed | ({352{phase[5]}} & {32'd0, word_data, 224'd0});
    placed = placed | ({352{phase[6]}} & {192'd0, word_data, 64'd0});
    placed = placed | ({352{phase[7]}} & {96'd0, word_data, 160'd0});
  end

  wire [255:0] acc_now = word_first ? 256'd0 : acc_q;
  wire [351:0] merged = placed | {96'd0, acc_now};

  // Writes
  wire         data_write = accept & (word_full | line_end);
  wire         tail_write = tail_pending_q;
  wire         any_write = data_write | tail_write;
  wire         final_write = (data_write & line_end & ~has_tail) | tail_write;
  wire [3:0]   column_now = word_first ? 4'd0 : column_q;
  wire [3:0]   column_word_now = word_first ? 4'd0 : column_word_q;
  wire [1:0]   bank_now = word_first ? 2'd0 : bank_q;
  wire [5:0]   slot_now = word_first ? 6'd0 : slot_q;
  wire         column_wrap = (column_word_now == 4'd11);
  wire         bank_wrap = (bank_now == 2'd2);
  wire [1:0]   line_now = tail_write ? tail_line_q : word_line[1:0];
  wire         start_now = data_write & (word_line[1:0] == 2'd0) & (column_now == 4'd0) & (column_word_now == 4'd0);
  wire         end_now = final_write & (line_now == 2'd3);

  // Word w of line l is in bank w mod 3 at address 60 l + w / 3
  reg  [7:0]   line_base;

  always @(*) begin
    case (line_now)
      2'd0:    line_base = 8'd0;
      2'd1:    line_base = 8'd60;
      2'd2:    line_base = 8'd120;
      default: line_base = 8'd180;
    endcase
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
      band_start <= 1'b0;
      band_end <= 1'b0;
      tail_pending_q <= 1'b0;
      buffer_q <= 1'b0;
    end else begin
      write_valid <= any_write;
      band_start <= start_now;
      band_end <= end_now;
      tail_pending_q <= data_write & line_end & has_tail;
      if (end_now) begin
        buffer_q <= ~buffer_q;
      end
    end

    if (line_end) begin
      tail_line_q <= word_line[1:0];
    end
  end

  // Input words in the line
  brg_clock_gate u_count_gate (
    .clk       (core_clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always @(posedge count_clk) begin
    if (word_eol) begin
      count_q <= 9'd0;
    end else begin
      count_q <= count_now + {8'd0, accept};
    end
  end

  // Band words, banks and tile columns in the line
  brg_clock_gate u_index_gate (
    .clk       (core_clk),
    .enable    (any_write | (word_valid & word_first)),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always @(posedge index_clk) begin
    if (final_write | ~any_write) begin
      column_q <= 4'd0;
      column_word_q <= 4'd0;
      bank_q <= 2'd0;
      slot_q <= 6'd0;
    end else begin
      column_q <= column_now + {3'd0, column_wrap};
      column_word_q <= column_wrap ? 4'd0 : column_word_now + 4'd1;
      bank_q <= bank_wrap ? 2'd0 : bank_now + 2'd1;
      slot_q <= slot_now + {5'd0, bank_wrap};
    end
  end

  // Word being built; after a tail goes out it starts empty
  brg_clock_gate u_acc_gate (
    .clk       (core_clk),
    .enable    (accept | tail_write),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always @(posedge acc_clk) begin
    if (~accept) begin
      acc_q <= 256'd0;
    end else if (word_full | line_end) begin
      acc_q <= {160'd0, merged[351:256]};
    end else begin
      acc_q <= merged[255:0];
    end
  end

  // Band-buffer write
  brg_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (any_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always @(posedge write_clk) begin
    write_data <= tail_write ? acc_q : merged[255:0];
    write_buffer <= buffer_q;
    write_bank <= bank_now;
    write_address <= line_base + {2'd0, slot_now};
    write_column <= column_now;
  end

  // Band position and size, held from its first write
  brg_clock_gate u_band_gate (
    .clk       (core_clk),
    .enable    (start_now),
    .scan_en   (scan_en),
    .gated_clk (band_clk)
  );

  always @(posedge band_clk) begin
    band_buffer <= buffer_q;
    band_row <= word_line[10:2];
    band_width <= frame_width;
    band_config <= frame_config;
  end

endmodule
