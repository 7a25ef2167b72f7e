// Window builder, band queue, drops and done reports.
// Merging the smallest gap first, leftmost among equals, until at most
// WINDOW_SLOTS runs are left is the same as keeping the WINDOW_SLOTS-1 largest
// gaps, rightmost among equals, as separators, so we rank all gaps against each
// other at once. Completed bands wait in two slots and go to the formatter a
// window at a time, and a band whose buffer is being written again is dropped.
// Each burst then waits in a short list for its done report from the DSI side,
// which is passed on only while no later band of its buffer has completed.
module brg_window #(
  parameter WINDOW_SLOTS = 4
) (
  input  wire        core_clk,
  input  wire        core_rst,
  input  wire        scan_en,

  input  wire        band_start,
  input  wire        band_start_buffer,

  input  wire        band_complete,
  input  wire        band_complete_buffer,
  input  wire [8:0]  band_complete_row,
  input  wire [14:0] band_complete_dirty,
  /* verilator lint_off UNUSEDSIGNAL */
  // Columns at and above ncols already arrive clean
  input  wire [3:0]  band_complete_ncols,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [11:0] band_complete_width,
  input  wire [3:0]  band_complete_config,

  output reg         band_result,
  output reg         band_result_buffer,
  output reg  [8:0]  band_result_row,
  output reg  [3:0]  band_result_config,
  output reg         band_result_sent,
  output reg         drop_event,

  output wire        window_valid,
  input  wire        window_ready,
  output reg  [3:0]  window_first_column,
  output reg  [3:0]  window_last_column,
  output reg  [11:0] window_width,
  output reg  [8:0]  window_row,
  output reg         window_buffer,
  output reg         window_final,
  output wire        window_cut,
  input  wire        burst_open,
  input  wire        band_finished,

  input  wire        egress_open,
  input  wire        egress_flush,
  input  wire        burst_done
);

  localparam [3:0] KEEP_LIMIT = WINDOW_SLOTS - 1;

  function [3:0] count_ones;
    input [12:0] bits;
    reg [1:0] pair0;
    reg [1:0] pair1;
    reg [1:0] pair2;
    reg [1:0] pair3;
    reg [1:0] pair4;
    reg [1:0] pair5;
    reg [2:0] quad0;
    reg [2:0] quad1;
    reg [2:0] quad2;
    begin
      pair0 = {1'b0, bits[0]} + {1'b0, bits[1]};
      pair1 = {1'b0, bits[2]} + {1'b0, bits[3]};
      pair2 = {1'b0, bits[4]} + {1'b0, bits[5]};
      pair3 = {1'b0, bits[6]} + {1'b0, bits[7]};
      pair4 = {1'b0, bits[8]} + {1'b0, bits[9]};
      pair5 = {1'b0, bits[10]} + {1'b0, bits[11]};
      quad0 = {1'b0, pair0} + {1'b0, pair1};
      quad1 = {1'b0, pair2} + {1'b0, pair3};
      quad2 = {1'b0, pair4} + {1'b0, pair5};
      count_ones = ({1'b0, quad0} + {1'b0, quad1}) + ({1'b0, quad2} + {3'd0, bits[12]});
    end
  endfunction

  function [3:0] column_of;
    input [14:0] one_hot;
    integer index;
    begin
      column_of = 4'd0;
      for (index = 0; index < 15; index = index + 1)
        column_of = column_of | ({4{one_hot[index]}} & index[3:0]);
    end
  endfunction

  // Gap k lies after column k, so its clean columns start at k+1. Band fields
  // are packed as {width, config, row, buffer}, and the low 14 bits go back
  // with the result.
  reg          merge_valid_q;
  reg  [14:0]  dirty_q;
  reg  [51:0]  gap_length_q;
  reg  [12:0]  gap_valid_q;
  reg  [25:0]  band_q;
  reg          rank_valid_q;
  reg  [12:0]  keep_q;

  reg          slot0_valid_q;
  reg  [25:0]  slot0_band_q;
  reg  [14:0]  slot0_start_q;
  reg  [14:0]  slot0_end_q;
  reg          slot0_handed_q;
  reg          slot0_open_q;
  reg          slot1_valid_q;
  reg  [25:0]  slot1_band_q;
  reg  [14:0]  slot1_start_q;
  reg  [14:0]  slot1_end_q;
  reg          window_valid_q;
  reg          draining_q;

  // Every entry is written from its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  reg  [4*14-1:0] list_band_q;
  /* verilator lint_on MULTIDRIVEN */
  reg  [3:0]   list_live_q;
  reg  [1:0]   list_head_q;
  reg  [2:0]   list_count_q;
  reg          drop_pending_q;
  reg  [13:0]  drop_band_q;

  // Merge stage 1: gap lengths
  reg  [51:0]  gap_length;
  reg  [12:0]  gap_valid;
  reg  [3:0]   length;
  reg          found;

  always @(*) begin : gap_search
    integer gap;
    integer column;
    gap_length = 52'd0;
    gap_valid = 13'd0;
    for (gap = 0; gap < 13; gap = gap + 1) begin
      length = 4'd0;
      found = 1'b0;
      for (column = 14; column > gap + 1; column = column - 1) begin
        if (band_complete_dirty[column]) begin
          length = column[3:0] - gap[3:0] - 4'd1;
          found = 1'b1;
        end
      end
      gap_length[4 * gap +: 4] = length;
      gap_valid[gap] = band_complete_dirty[gap] & ~band_complete_dirty[gap + 1] & found;
    end
  end

  wire merge_clk;

  brg_clock_gate u_merge_gate (
    .clk       (core_clk),
    .enable    (band_complete),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always @(posedge merge_clk) begin
    dirty_q <= band_complete_dirty;
    gap_length_q <= gap_length;
    gap_valid_q <= gap_valid;
    band_q <= {band_complete_width, band_complete_config, band_complete_row, band_complete_buffer};
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      merge_valid_q <= 1'b0;
      rank_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= band_complete & (|band_complete_dirty);
      rank_valid_q <= merge_valid_q;
    end
  end

  // Merge stage 2: a gap survives when fewer than WINDOW_SLOTS-1 gaps beat it
  reg  [12:0]  beaten;
  reg  [12:0]  keep;

  always @(*) begin : gap_rank
    integer gap;
    integer other;
    beaten = 13'd0;
    keep = 13'd0;
    for (gap = 0; gap < 13; gap = gap + 1) begin
      for (other = 0; other < 13; other = other + 1) begin
        if (other > gap)
          beaten[other] = gap_valid_q[other] & (gap_length_q[4 * other +: 4] >= gap_length_q[4 * gap +: 4]);
        else if (other < gap)
          beaten[other] = gap_valid_q[other] & (gap_length_q[4 * other +: 4] > gap_length_q[4 * gap +: 4]);
        else
          beaten[other] = 1'b0;
      end
      keep[gap] = gap_valid_q[gap] & (count_ones(beaten) < KEEP_LIMIT);
    end
  end

  always @(posedge core_clk)
    keep_q <= keep;

  // Merge stage 3: window start and end columns
  reg  [14:0]  separator;
  reg  [14:0]  dirty_before;
  reg  [14:0]  dirty_after;
  reg  [14:0]  start_mask;
  reg  [14:0]  end_mask;
  reg          seen;

  always @(*) begin : window_bounds
    integer gap;
    integer column;
    separator = 15'd0;
    for (column = 1; column < 15; column = column + 1) begin
      for (gap = 0; gap < 13; gap = gap + 1) begin
        if ((gap < column) && keep_q[gap] && ((column[3:0] - gap[3:0] - 4'd1) < gap_length_q[4 * gap +: 4]))
          separator[column] = 1'b1;
      end
    end

    seen = 1'b0;
    for (column = 0; column < 15; column = column + 1) begin
      dirty_before[column] = seen;
      seen = seen | dirty_q[column];
    end
    seen = 1'b0;
    for (column = 14; column >= 0; column = column - 1) begin
      dirty_after[column] = seen;
      seen = seen | dirty_q[column];
    end

    start_mask = dirty_q;
    end_mask = dirty_q;
    for (column = 1; column < 15; column = column + 1)
      start_mask[column] = dirty_q[column] & (~dirty_before[column] | separator[column - 1]);
    for (column = 0; column < 14; column = column + 1)
      end_mask[column] = dirty_q[column] & (~dirty_after[column] | separator[column + 1]);
  end

  // Band start, registered to keep the drop decision off the pack timing
  reg          band_start_q;
  reg          band_start_buffer_q;

  always @(posedge core_clk) begin
    if (core_rst)
      band_start_q <= 1'b0;
    else
      band_start_q <= band_start;
    band_start_buffer_q <= band_start_buffer;
  end

  // Events of this cycle
  wire         accept = window_valid & window_ready;
  wire         finish_current = band_finished & ~draining_q;
  wire         finish_drain = band_finished & draining_q;
  wire         match0 = slot0_valid_q & (slot0_band_q[0] == band_start_buffer_q) & ~finish_current;
  wire         match1 = slot1_valid_q & (slot1_band_q[0] == band_start_buffer_q);
  wire         drop0 = band_start_q & match0;
  wire         drop1 = band_start_q & match1 & ~match0;
  wire         drop = drop0 | drop1;

  wire         list_empty = (list_count_q == 3'd0);
  wire         list_full = list_count_q[2];
  wire [1:0]   list_tail = list_head_q + list_count_q[1:0];
  wire [1:0]   list_youngest = list_tail - 2'd1;
  wire [13:0]  head_band = list_band_q[list_head_q*14 +: 14];
  wire         head_live = list_live_q[list_head_q];
  wire         done_pop = burst_done & ~list_empty;

  // While a DSI reset's flush runs, every band still held is retired as not
  // sent, one per cycle. A core reset's flush only holds bands back.
  wire         walking = egress_flush & ~band_start_q & ~drop_pending_q;
  wire         walk_list = walking & ~list_empty;
  wire         walk_slot = walking & list_empty & slot0_valid_q;
  wire         list_pop = done_pop | walk_list;

  wire         remove0 = drop0 | finish_current | walk_slot;
  wire         keep0 = slot0_valid_q & ~remove0;
  wire         keep1 = slot1_valid_q & ~drop1;
  wire         push = rank_valid_q;

  // Next window of the band in slot 0
  wire [14:0]  start_lowest = slot0_start_q & (~slot0_start_q + 15'd1);
  wire [14:0]  end_lowest = slot0_end_q & (~slot0_end_q + 15'd1);
  wire [14:0]  start_rest = slot0_start_q & ~start_lowest;
  wire [14:0]  end_rest = slot0_end_q & ~end_lowest;
  wire         load_window = keep0 & (|slot0_start_q) & (~window_valid_q | accept);

  assign window_valid = window_valid_q & ~draining_q & egress_open & (slot0_handed_q | ~list_full);
  assign window_cut = draining_q;

  // Band slots
  wire slot0_band_clk;
  wire slot0_clk;
  wire slot1_clk;
  wire slot0_fill = ~keep0 & (keep1 | push);
  wire slot1_fill = push & (keep0 ^ keep1);

  brg_clock_gate u_slot0_band_gate (
    .clk       (core_clk),
    .enable    (slot0_fill),
    .scan_en   (scan_en),
    .gated_clk (slot0_band_clk)
  );

  brg_clock_gate u_slot0_gate (
    .clk       (core_clk),
    .enable    (slot0_fill | load_window),
    .scan_en   (scan_en),
    .gated_clk (slot0_clk)
  );

  brg_clock_gate u_slot1_gate (
    .clk       (core_clk),
    .enable    (slot1_fill),
    .scan_en   (scan_en),
    .gated_clk (slot1_clk)
  );

  always @(posedge slot0_band_clk)
    slot0_band_q <= keep1 ? slot1_band_q : band_q;

  always @(posedge slot0_clk) begin
    if (keep0) begin
      slot0_start_q <= start_rest;
      slot0_end_q <= end_rest;
    end else if (keep1) begin
      slot0_start_q <= slot1_start_q;
      slot0_end_q <= slot1_end_q;
    end else begin
      slot0_start_q <= start_mask;
      slot0_end_q <= end_mask;
    end
  end

  always @(posedge slot1_clk) begin
    slot1_band_q <= band_q;
    slot1_start_q <= start_mask;
    slot1_end_q <= end_mask;
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      slot0_valid_q <= 1'b0;
      slot1_valid_q <= 1'b0;
      slot0_handed_q <= 1'b0;
      slot0_open_q <= 1'b0;
      window_valid_q <= 1'b0;
      draining_q <= 1'b0;
    end else begin
      slot0_valid_q <= keep0 | keep1 | push;
      slot1_valid_q <= keep0 ? (keep1 | push) : (keep1 & push);

      if (~keep0) begin
        slot0_handed_q <= 1'b0;
        slot0_open_q <= 1'b0;
        window_valid_q <= 1'b0;
      end else begin
        if (accept)
          slot0_handed_q <= 1'b1;
        if (burst_open)
          slot0_open_q <= 1'b1;
        if (load_window)
          window_valid_q <= 1'b1;
        else if (accept)
          window_valid_q <= 1'b0;
      end

      if (~egress_open)
        draining_q <= 1'b0;
      else if (drop0 & (slot0_handed_q | accept))
        draining_q <= 1'b1;
      else if (finish_drain)
        draining_q <= 1'b0;
    end
  end

  // Window descriptor
  wire window_clk;

  brg_clock_gate u_window_gate (
    .clk       (core_clk),
    .enable    (load_window),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always @(posedge window_clk) begin
    window_first_column <= column_of(start_lowest);
    window_last_column <= column_of(end_lowest);
    window_width <= slot0_band_q[25:14];
    window_row <= slot0_band_q[9:1];
    window_buffer <= slot0_band_q[0];
    window_final <= ~(|start_rest);
  end

  // Bursts waiting for their done report
  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_list
      wire entry_clk;

      brg_clock_gate u_entry_gate (
        .clk       (core_clk),
        .enable    (burst_open & (list_tail == entry)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk)
        list_band_q[entry*14 +: 14] <= slot0_band_q[13:0];

      always @(posedge core_clk) begin
        if (burst_open & (list_tail == entry))
          list_live_q[entry] <= ~drop0;
        else if (drop0 & slot0_open_q & (list_youngest == entry))
          list_live_q[entry] <= 1'b0;
        else if (band_complete & (list_band_q[entry*14] == band_complete_buffer))
          list_live_q[entry] <= 1'b0;
      end
    end
  endgenerate

  always @(posedge core_clk) begin
    if (core_rst) begin
      list_head_q <= 2'd0;
      list_count_q <= 3'd0;
    end else begin
      if (list_pop)
        list_head_q <= list_head_q + 2'd1;
      if (burst_open & ~list_pop)
        list_count_q <= list_count_q + 3'd1;
      else if (list_pop & ~burst_open)
        list_count_q <= list_count_q - 3'd1;
    end
  end

  // Results. A burst in the list reports nothing once a later band of its
  // buffer has completed, since the sigstore's hold register then belongs to
  // that band. The test covers the cycle of the completion as well, before the
  // entry's live bit has cleared.
  wire        head_superseded = band_complete & (head_band[0] == band_complete_buffer);
  wire        head_owed = head_live & ~head_superseded;
  wire        result_done = done_pop & head_owed;
  wire        result_walk = (walk_list & head_owed) | (walk_slot & ~slot0_open_q);
  wire        result_any = result_done | drop_pending_q | result_walk;
  wire        result_clk;
  wire [13:0] result_band = result_done ? head_band :
                            drop_pending_q ? drop_band_q :
                            walk_list ? head_band : slot0_band_q[13:0];

  brg_clock_gate u_result_gate (
    .clk       (core_clk),
    .enable    (result_any),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always @(posedge result_clk) begin
    band_result_buffer <= result_band[0];
    band_result_row <= result_band[9:1];
    band_result_config <= result_band[13:10];
    band_result_sent <= result_done;
  end

  wire drop_clk;

  brg_clock_gate u_drop_gate (
    .clk       (core_clk),
    .enable    (drop),
    .scan_en   (scan_en),
    .gated_clk (drop_clk)
  );

  always @(posedge drop_clk)
    drop_band_q <= drop0 ? slot0_band_q[13:0] : slot1_band_q[13:0];

  always @(posedge core_clk) begin
    if (core_rst) begin
      band_result <= 1'b0;
      drop_event <= 1'b0;
      drop_pending_q <= 1'b0;
    end else begin
      band_result <= result_any;
      drop_event <= drop;
      if (drop)
        drop_pending_q <= 1'b1;
      else if (~result_done)
        drop_pending_q <= 1'b0;
    end
  end

endmodule
