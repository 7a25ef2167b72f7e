// Tile signatures of the previous frame, the dirty decision and the band valid bits.
// When a band starts, its fifteen stored signatures are fetched one tile at a
// time, and when its CRCs are done each column is compared with the signatures
// stored at that moment. A dirty band's new signatures wait in the hold
// register of its buffer until the window reports its burst. An accepted report
// stores them from the cycle it arrives: its write-back (read the word, replace
// the lane, write it) then copies them into the RAM, and into the fetched
// signatures when the band being written is of the same row, and marks the band
// valid. A band whose row still has a burst waiting for its report is judged
// invalid. Every other report leaves the band invalid, and so does the next band
// of the same buffer completing while the report is still awaited.
module brg_sigstore (
  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         scan_en,

  input  wire         band_start,
  input  wire         band_buffer,
  input  wire [8:0]   band_row,
  input  wire [11:0]  band_width,
  input  wire [3:0]   band_config,
  input  wire         crc_done,
  input  wire [479:0] crc_state,
  input  wire         config_advance,
  input  wire [3:0]   frame_config,

  input  wire         band_result,
  input  wire         band_result_buffer,
  input  wire [8:0]   band_result_row,
  input  wire [3:0]   band_result_config,
  input  wire         band_result_sent,

  output reg          band_complete,
  output reg          band_complete_buffer,
  output reg  [8:0]   band_complete_row,
  output reg  [14:0]  band_complete_dirty,
  output reg  [3:0]   band_complete_ncols,
  output reg  [11:0]  band_complete_width,
  output reg  [3:0]   band_complete_config
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] FETCH = 2'd1;
  localparam [1:0] WRITE_BACK = 2'd2;

  reg  [479:0] old_q;
  reg          row_valid_q;
  wire [269:0] valid_all;
  reg  [479:0] hold0_q;
  reg  [479:0] hold1_q;
  reg  [8:0]   hold_row0_q;
  reg  [8:0]   hold_row1_q;
  reg  [3:0]   hold_config0_q;
  reg  [3:0]   hold_config1_q;
  reg  [1:0]   hold_full_q;
  reg  [1:0]   write_back_pending_q;
  reg  [1:0]   job_q;
  reg          job_buffer_q;
  reg  [11:0]  tile_q;
  reg  [4:0]   count_q;
  reg  [1:0]   step_q;
  reg          fetch_pending_q;
  reg  [2:0]   return_valid_q;
  reg  [2:0]   return_bank_q;
  reg  [2:0]   return_lane1_q;
  reg  [2:0]   return_lane2_q;
  reg  [2:0]   return_lane3_q;
  reg  [14:0]  changed;
  reg  [255:0] merged;
  reg  [1:0]   kill_history_q;
  reg  [1:0]   set_history_q;

  wire [479:0] reference;
  wire         reference_valid;
  wire [255:0] bank_data0;
  wire [255:0] bank_data1;
  wire         complete_clk;
  wire         hold0_clk;
  wire         hold1_clk;
  wire         job_clk;
  wire         old_clk;
  integer      column;
  integer      lane;

  // Dirty columns. Widths are at most 1920, so the count fits in four bits.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [4:0]   column_count = band_width[11:7] + {4'd0, |band_width[6:0]};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [14:0]  column_present = ~(15'h7FFF << column_count[3:0]);

  always @(*) begin
    for (column = 0; column < 15; column = column + 1) begin
      changed[column] = (crc_state[32 * column +: 32] != reference[32 * column +: 32]);
    end
  end

  wire [14:0]  dirty_now = column_present & ({15{~reference_valid}} | changed);

  always @(posedge core_clk) begin
    row_valid_q <= valid_all[band_row];
    if (core_rst) begin
      band_complete <= 1'b0;
    end else begin
      band_complete <= crc_done;
    end
  end

  brg_clock_gate u_complete_gate (
    .clk       (core_clk),
    .enable    (crc_done),
    .scan_en   (scan_en),
    .gated_clk (complete_clk)
  );

  always @(posedge complete_clk) begin
    band_complete_buffer <= band_buffer;
    band_complete_row <= band_row;
    band_complete_dirty <= dirty_now;
    band_complete_ncols <= column_count[3:0];
    band_complete_width <= band_width;
    band_complete_config <= band_config;
  end

  // Hold registers, loaded the cycle after a dirty band completes
  wire         hold_load0 = band_complete & (|band_complete_dirty) & ~band_complete_buffer;
  wire         hold_load1 = band_complete & (|band_complete_dirty) & band_complete_buffer;

  brg_clock_gate u_hold0_gate (
    .clk       (core_clk),
    .enable    (hold_load0),
    .scan_en   (scan_en),
    .gated_clk (hold0_clk)
  );

  always @(posedge hold0_clk) begin
    hold0_q <= crc_state;
    hold_row0_q <= band_complete_row;
    hold_config0_q <= band_complete_config;
  end

  brg_clock_gate u_hold1_gate (
    .clk       (core_clk),
    .enable    (hold_load1),
    .scan_en   (scan_en),
    .gated_clk (hold1_clk)
  );

  always @(posedge hold1_clk) begin
    hold1_q <= crc_state;
    hold_row1_q <= band_complete_row;
    hold_config1_q <= band_complete_config;
  end

  // The next band of a buffer completing ends the wait of the band held there.
  // A band whose report was accepted is no longer waiting: only a dirty band,
  // which needs the register, cuts its write-back short.
  wire         job_busy0 = (job_q == WRITE_BACK) & ~job_buffer_q;
  wire         job_busy1 = (job_q == WRITE_BACK) & job_buffer_q;
  wire         write_back_busy0 = write_back_pending_q[0] | job_busy0;
  wire         write_back_busy1 = write_back_pending_q[1] | job_busy1;
  wire         takeover0 = band_complete & ~band_complete_buffer & hold_full_q[0] & ~write_back_busy0;
  wire         takeover1 = band_complete & band_complete_buffer & hold_full_q[1] & ~write_back_busy1;

  // Done reports
  wire         result_full = band_result_buffer ? hold_full_q[1] : hold_full_q[0];
  wire [8:0]   result_row = band_result_buffer ? hold_row1_q : hold_row0_q;
  wire [3:0]   result_config = band_result_buffer ? hold_config1_q : hold_config0_q;
  wire         result_hit = band_result & result_full & (result_row == band_result_row);
  wire         result_current = (result_config == band_result_config) & (band_result_config == frame_config);
  wire         result_accept = result_hit & band_result_sent & result_current;
  wire         result_reject = result_hit & ~result_accept;

  // Jobs on the signature RAM, one at a time, a fetch first. A pending
  // write-back starts only while its hold register keeps what the report
  // accepted: a hold load or a configuration change in the same cycle ends the
  // wait instead, as it aborts a running write-back.
  wire         job_idle = (job_q == IDLE);
  wire         start_fetch = job_idle & fetch_pending_q;
  wire         write_back_ready0 = write_back_pending_q[0] & ~hold_load0 & ~config_advance;
  wire         write_back_ready1 = write_back_pending_q[1] & ~hold_load1 & ~config_advance;
  wire         start_write_back0 = job_idle & ~fetch_pending_q & write_back_ready0;
  wire         start_write_back1 = job_idle & ~fetch_pending_q & ~write_back_ready0 & write_back_ready1;
  wire         job_hold_load = job_buffer_q ? hold_load1 : hold_load0;
  wire         write_back_abort = (job_q == WRITE_BACK) & (job_hold_load | config_advance);
  wire         write_back_step = (job_q == WRITE_BACK) & (step_q == 2'd3) & ~write_back_abort;
  wire         write_back_done = write_back_step & (count_q == 5'd14);
  wire [8:0]   job_row = job_buffer_q ? hold_row1_q : hold_row0_q;

  // Reference for the band being written. A hold register of its row whose
  // report was accepted holds what the panel shows until its write-back ends,
  // and one still waiting for its report may yet change the panel, so the band
  // is then invalid.
  wire         same_row0 = hold_full_q[0] & (hold_row0_q == band_row);
  wire         same_row1 = hold_full_q[1] & (hold_row1_q == band_row);
  wire         stored0 = same_row0 & write_back_busy0;
  wire         stored1 = same_row1 & write_back_busy1;
  wire         waiting = (same_row0 & ~write_back_busy0) | (same_row1 & ~write_back_busy1);
  assign reference = stored0 ? hold0_q : (stored1 ? hold1_q : old_q);

  // The row's valid bit reaches row_valid_q three cycles after the event that
  // changes it, so events of this row in those cycles are applied here.
  wire         kill_now = config_advance | (band_result & (band_result_row == band_row))
                        | ((takeover0 | takeover1) & ((band_complete_buffer ? hold_row1_q : hold_row0_q) == band_row));
  wire         set_now = write_back_done & (job_row == band_row);
  wire         row_valid = ~kill_now & ~(|kill_history_q) & (row_valid_q | (|set_history_q));
  assign reference_valid = ~waiting & ~(stored0 & stored1) & (stored0 | stored1 | row_valid);

  always @(posedge core_clk) begin
    if (core_rst) begin
      kill_history_q <= 2'b00;
      set_history_q <= 2'b00;
    end else begin
      kill_history_q <= {kill_history_q[0], kill_now};
      set_history_q <= {set_history_q[0], set_now};
    end
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      hold_full_q <= 2'b00;
      write_back_pending_q <= 2'b00;
      fetch_pending_q <= 1'b0;
    end else begin
      if (hold_load0) begin
        hold_full_q[0] <= 1'b1;
      end else if (takeover0 | config_advance | (write_back_done & ~job_buffer_q) | (result_reject & ~band_result_buffer)) begin
        hold_full_q[0] <= 1'b0;
      end

      if (hold_load1) begin
        hold_full_q[1] <= 1'b1;
      end else if (takeover1 | config_advance | (write_back_done & job_buffer_q) | (result_reject & band_result_buffer)) begin
        hold_full_q[1] <= 1'b0;
      end

      if (hold_load0 | config_advance | start_write_back0) begin
        write_back_pending_q[0] <= 1'b0;
      end else if (result_accept & ~band_result_buffer & ~takeover0) begin
        write_back_pending_q[0] <= 1'b1;
      end

      if (hold_load1 | config_advance | start_write_back1) begin
        write_back_pending_q[1] <= 1'b0;
      end else if (result_accept & band_result_buffer & ~takeover1) begin
        write_back_pending_q[1] <= 1'b1;
      end

      if (band_start) begin
        fetch_pending_q <= 1'b1;
      end else if (start_fetch) begin
        fetch_pending_q <= 1'b0;
      end
    end
  end

  // Band valid bits, gated in groups of eight rows. Updates are registered
  // first to keep the gate enables short, all by the same cycle, so their
  // order is kept. A report or a taken-over hold register clears its row, and
  // wins over a write-back finishing on the same row in the same cycle.
  reg          result_kill_q;
  reg  [8:0]   result_kill_row_q;
  reg          hold_kill_q;
  reg  [8:0]   hold_kill_row_q;
  reg          valid_set_q;
  reg  [8:0]   valid_set_row_q;

  always @(posedge core_clk) begin
    if (core_rst) begin
      result_kill_q <= 1'b0;
      hold_kill_q <= 1'b0;
      valid_set_q <= 1'b0;
    end else begin
      result_kill_q <= band_result;
      hold_kill_q <= takeover0 | takeover1;
      valid_set_q <= write_back_done;
    end
    result_kill_row_q <= band_result_row;
    hold_kill_row_q <= band_complete_buffer ? hold_row1_q : hold_row0_q;
    valid_set_row_q <= job_row;
  end

  wire         clear_all = core_rst | config_advance;
  wire [7:0]   result_bit = 8'd1 << result_kill_row_q[2:0];
  wire [7:0]   kill_bit = 8'd1 << hold_kill_row_q[2:0];
  wire [7:0]   done_bit = 8'd1 << valid_set_row_q[2:0];

  genvar group;

  generate
    for (group = 0; group < 34; group = group + 1) begin : g_valid
      localparam [5:0] GROUP = group;
      localparam integer SIZE = (group < 33) ? 8 : 6;

      reg  [SIZE-1:0] bits_q;
      wire            valid_clk;
      wire [SIZE-1:0] kill = ({SIZE{result_kill_q & (result_kill_row_q[8:3] == GROUP)}} & result_bit[SIZE-1:0])
                           | ({SIZE{hold_kill_q & (hold_kill_row_q[8:3] == GROUP)}} & kill_bit[SIZE-1:0]);
      wire [SIZE-1:0] set = {SIZE{valid_set_q & (valid_set_row_q[8:3] == GROUP)}} & done_bit[SIZE-1:0];

      brg_clock_gate u_valid_gate (
        .clk       (core_clk),
        .enable    (clear_all | (|kill) | (|set)),
        .scan_en   (scan_en),
        .gated_clk (valid_clk)
      );

      always @(posedge valid_clk) begin
        if (clear_all) begin
          bits_q <= {SIZE{1'b0}};
        end else begin
          bits_q <= ~kill & (bits_q | set);
        end
      end

      assign valid_all[8 * group +: SIZE] = bits_q;
    end
  endgenerate

  // Job sequencer. A fetch reads one tile per cycle; a write-back spends four
  // cycles on each tile so that the next read sees the word just written.
  wire [8:0]   start_row = fetch_pending_q ? band_row : (write_back_ready0 ? hold_row0_q : hold_row1_q);
  // First tile of the band, 15 times the row, at most 4035 so twelve bits suffice
  wire [11:0]  start_tile = {start_row[7:0], 4'd0} - {3'd0, start_row};
  wire         fetch_issue = (job_q == FETCH) & (count_q < 5'd15);
  wire         read_issue = fetch_issue | ((job_q == WRITE_BACK) & (step_q == 2'd0));

  brg_clock_gate u_job_gate (
    .clk       (core_clk),
    .enable    (~job_idle | start_fetch | start_write_back0 | start_write_back1),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always @(posedge job_clk) begin
    if (job_idle) begin
      job_buffer_q <= start_write_back1;
      tile_q <= start_tile;
      count_q <= 5'd0;
      step_q <= 2'd0;
    end else if (job_q == FETCH) begin
      tile_q <= tile_q + 12'd1;
      count_q <= count_q + 5'd1;
    end else begin
      step_q <= step_q + 2'd1;
      if (step_q == 2'd3) begin
        tile_q <= tile_q + 12'd1;
        count_q <= count_q + 5'd1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      job_q <= IDLE;
    end else if (start_fetch) begin
      job_q <= FETCH;
    end else if (start_write_back0 | start_write_back1) begin
      job_q <= WRITE_BACK;
    end else if ((job_q == FETCH) & (count_q == 5'd17)) begin
      job_q <= IDLE;
    end else if (write_back_abort | write_back_done) begin
      job_q <= IDLE;
    end
  end

  // Signature RAM, words 0 to 255 in bank 0 and 256 up in bank 1
  wire [31:0]  job_signature = job_buffer_q ? hold1_q[32 * count_q[3:0] +: 32] : hold0_q[32 * count_q[3:0] +: 32];
  wire [255:0] job_word = tile_q[11] ? bank_data1 : bank_data0;
  wire [7:0]   tile_lane = 8'd1 << tile_q[2:0];

  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      merged[32 * lane +: 32] = tile_lane[lane] ? job_signature : job_word[32 * lane +: 32];
    end
  end

  brg_band_ram u_sig_bank0 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .access     ((read_issue | write_back_step) & ~tile_q[11]),
    .write      (write_back_step),
    .address    (tile_q[10:3]),
    .write_data (merged),
    .read_data  (bank_data0)
  );

  brg_band_ram u_sig_bank1 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .access     ((read_issue | write_back_step) & tile_q[11]),
    .write      (write_back_step),
    .address    (tile_q[10:3]),
    .write_data (merged),
    .read_data  (bank_data1)
  );

  // Fetched signatures shift in tile by tile
  wire [255:0] return_word = return_bank_q[2] ? bank_data1 : bank_data0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      return_valid_q <= 3'd0;
    end else begin
      return_valid_q <= {return_valid_q[1:0], fetch_issue};
    end
    return_bank_q <= {return_bank_q[1:0], tile_q[11]};
    return_lane1_q <= tile_q[2:0];
    return_lane2_q <= return_lane1_q;
    return_lane3_q <= return_lane2_q;
  end

  // A write-back of the band's own row after its fetch shifts in the same way,
  // in the same tile order, so the fetched signatures follow the RAM.
  wire         old_copy = write_back_step & (job_row == band_row);
  wire [31:0]  old_in = return_valid_q[2] ? return_word[32 * return_lane3_q +: 32] : job_signature;

  brg_clock_gate u_old_gate (
    .clk       (core_clk),
    .enable    (return_valid_q[2] | old_copy),
    .scan_en   (scan_en),
    .gated_clk (old_clk)
  );

  always @(posedge old_clk) begin
    old_q <= {old_in, old_q[479:32]};
  end

endmodule
