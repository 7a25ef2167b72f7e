// Running CRC-32 of each tile column of the band being written.
// Each band word advances its column's state by 256 bits. In the first cycle
// the data's own term is formed and the column's state is picked; in the second
// the state is advanced and merged with the data term. A column starts from all
// ones at its first word in the band, so a line that ends early leaves its
// missing words out, and a column that gets no word in the band reads as all
// ones, the state of no bytes. States are kept without the final complement,
// which changes no comparison.
module brg_crc (
  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         scan_en,

  input  wire         write_valid,
  input  wire [255:0] write_data,
  input  wire [3:0]   write_column,
  input  wire         band_start,
  input  wire         band_end,

  output reg          crc_done,
  output wire [479:0] crc_state
);

  // Reflected CRC-32 (0xEDB88320), data bit 0 first. Both terms are linear,
  // so each result bit is the parity of a fixed set of input bits; the sets
  // are worked out at elaboration, which gives balanced XOR trees.
  localparam [31:0] POLYNOMIAL = 32'hEDB88320;

  // Bit 256 r + i is set when data bit i reaches result bit r from a zero state
  function [8191:0] data_columns;
    input [31:0] polynomial;
    integer      bit_index;
    integer      row;
    reg   [31:0] value;
    begin
      data_columns = {8192{1'b0}};
      value = polynomial;
      for (bit_index = 255; bit_index >= 0; bit_index = bit_index - 1) begin
        for (row = 0; row < 32; row = row + 1) begin
          data_columns[256 * row + bit_index] = value[row];
        end
        value = {1'b0, value[31:1]} ^ ({32{value[0]}} & polynomial);
      end
    end
  endfunction

  // Bit 32 r + m is set when state bit m reaches result bit r over 256 zero bits
  function [1023:0] state_columns;
    input [31:0] polynomial;
    integer      state_bit;
    integer      step;
    integer      row;
    reg   [31:0] value;
    begin
      state_columns = {1024{1'b0}};
      for (state_bit = 0; state_bit < 32; state_bit = state_bit + 1) begin
        value = 32'd1 << state_bit;
        for (step = 0; step < 256; step = step + 1) begin
          value = {1'b0, value[31:1]} ^ ({32{value[0]}} & polynomial);
        end
        for (row = 0; row < 32; row = row + 1) begin
          state_columns[32 * row + state_bit] = value[row];
        end
      end
    end
  endfunction

  localparam [8191:0] DATA_MATRIX = data_columns(POLYNOMIAL);
  localparam [1023:0] STATE_MATRIX = state_columns(POLYNOMIAL);

  reg  [31:0]  data_term_q;
  reg  [31:0]  state_pick_q;
  reg          update_q;
  reg  [3:0]   update_column_q;
  reg          end_q;
  reg  [14:0]  started_q;
  reg  [14:0]  filled_q;

  wire         word_clk;
  wire         update_clk;
  wire [479:0] column_state;
  wire [31:0]  data_term;
  wire [31:0]  state_term;
  wire [31:0]  state_next;
  wire         column_fresh;
  wire         column_follows;

  // Data term, the column's state and the columns started in this band.
  // A word right behind another of the same column takes that one's result.
  assign column_fresh = band_start | ~started_q[write_column];
  assign column_follows = update_q & (update_column_q == write_column);

  brg_clock_gate u_word_gate (
    .clk       (core_clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always @(posedge word_clk) begin
    data_term_q <= data_term;

    if (column_fresh) begin
      state_pick_q <= 32'hFFFFFFFF;
    end else if (column_follows) begin
      state_pick_q <= state_next;
    end else begin
      state_pick_q <= column_state[32 * write_column +: 32];
    end

    if (band_start) begin
      started_q <= 15'd1 << write_column;
    end else begin
      started_q <= started_q | (15'd1 << write_column);
    end
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      update_q <= 1'b0;
      end_q <= 1'b0;
      crc_done <= 1'b0;
    end else begin
      update_q <= write_valid;
      end_q <= write_valid & band_end;
      crc_done <= end_q;
    end
    update_column_q <= write_column;
  end

  // Columns written in this band, in step with the states. A column without
  // a word keeps the state of an earlier band, so its output is forced to all
  // ones instead; the mask comes from a register and stays off the update path.
  brg_clock_gate u_update_gate (
    .clk       (core_clk),
    .enable    (update_q),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always @(posedge update_clk) begin
    filled_q <= started_q;
  end

  // State term and the column update
  genvar row;

  generate
    for (row = 0; row < 32; row = row + 1) begin : g_term
      assign data_term[row] = ^(write_data & DATA_MATRIX[256 * row +: 256]);
      assign state_term[row] = ^(state_pick_q & STATE_MATRIX[32 * row +: 32]);
    end
  endgenerate

  assign state_next = state_term ^ data_term_q;

  genvar column;

  generate
    for (column = 0; column < 15; column = column + 1) begin : g_column
      reg  [31:0] state_q;
      wire        column_clk;

      brg_clock_gate u_state_gate (
        .clk       (core_clk),
        .enable    (update_q & (update_column_q == column)),
        .scan_en   (scan_en),
        .gated_clk (column_clk)
      );

      always @(posedge column_clk) begin
        state_q <= state_next;
      end

      assign column_state[32 * column +: 32] = state_q;
      assign crc_state[32 * column +: 32] = filled_q[column] ? state_q : 32'hFFFFFFFF;
    end
  endgenerate

endmodule
