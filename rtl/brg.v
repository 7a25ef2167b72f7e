// Daydream-BRG: DSI video to command-mode bridge with partial self-refresh.
// Pixel words cross into core_clk through the ingress FIFO and are packed into
// band words; each tile's CRC is compared with the previous frame's, and the
// dirty columns of each band are sent as CASET, PASET and memory-write packets
// through the egress FIFO to the DSI host. Each clock passes a scan mux, and
// each reset is synchronised into its own domain.
module brg #(
  parameter WINDOW_SLOTS = 4
) (
  input  wire        pix_clk,
  input  wire        pix_rst_n,
  input  wire        pixel_valid,
  input  wire [95:0] pixel_data,
  input  wire        pixel_sof,
  input  wire        pixel_eol,
  input  wire        pixel_cfg,

  input  wire        dsi_clk,
  input  wire        dsi_rst_n,
  output wire [63:0] dsi_word_data,
  output wire        dsi_word_valid,
  output wire        dsi_word_last,
  output wire [2:0]  dsi_word_bytes,
  input  wire        dsi_word_ready,

  input  wire        core_clk,
  input  wire        core_rst_n,
  output wire        irq,
  output wire [3:0]  irq_cause,
  input  wire        te_in,

  input  wire        scan_clk,
  input  wire        scan_mode,
  input  wire        scan_en,
  // Chain inputs and outputs are connected when scan is inserted.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]  scan_out
);

  // Clocks and resets
  wire core_clock;
  wire pix_clock;
  wire dsi_clock;
  wire core_rst;
  wire pix_rst;
  wire dsi_rst;

  brg_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_clock)
  );

  brg_clock_mux u_pix_clock_mux (
    .functional_clk (pix_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (pix_clock)
  );

  brg_clock_mux u_dsi_clock_mux (
    .functional_clk (dsi_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (dsi_clock)
  );

  brg_reset_sync u_core_reset_sync (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst)
  );

  brg_reset_sync u_pix_reset_sync (
    .clk      (pix_clock),
    .rst_n_in (pix_rst_n),
    .rst_out  (pix_rst)
  );

  brg_reset_sync u_dsi_reset_sync (
    .clk      (dsi_clock),
    .rst_n_in (dsi_rst_n),
    .rst_out  (dsi_rst)
  );

  assign scan_out = 8'd0;

  // Ingress to packer
  wire         word_valid;
  wire [95:0]  word_data;
  wire         word_first;
  wire         word_eol;
  wire [10:0]  word_line;
  wire [11:0]  frame_width;
  wire [3:0]   frame_config;
  wire         config_advance;
  wire         cfg_reject;
  wire         cfg_enable_write;
  wire [3:0]   cfg_enable;
  wire [3:0]   cfg_clear;
  wire         cfg_te_write;
  wire         cfg_te_polarity;
  wire         cfg_te_both;
  wire         fifo_overflow;

  brg_ingress u_ingress (
    .pix_clk          (pix_clock),
    .pix_rst          (pix_rst),
    .pixel_valid      (pixel_valid),
    .pixel_data       (pixel_data),
    .pixel_sof        (pixel_sof),
    .pixel_eol        (pixel_eol),
    .pixel_cfg        (pixel_cfg),
    .core_clk         (core_clock),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_first       (word_first),
    .word_eol         (word_eol),
    .word_line        (word_line),
    .frame_width      (frame_width),
    .frame_config     (frame_config),
    .config_advance   (config_advance),
    .cfg_reject       (cfg_reject),
    .cfg_enable_write (cfg_enable_write),
    .cfg_enable       (cfg_enable),
    .cfg_clear        (cfg_clear),
    .cfg_te_write     (cfg_te_write),
    .cfg_te_polarity  (cfg_te_polarity),
    .cfg_te_both      (cfg_te_both),
    .fifo_overflow    (fifo_overflow)
  );

  // Band words
  wire         write_valid;
  wire         write_buffer;
  wire [1:0]   write_bank;
  wire [7:0]   write_address;
  wire [255:0] write_data;
  wire [3:0]   write_column;
  wire         band_start;
  wire         band_end;
  wire         band_buffer;
  wire [8:0]   band_row;
  wire [11:0]  band_width;
  wire [3:0]   band_config;

  brg_pack u_pack (
    .core_clk      (core_clock),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_first    (word_first),
    .word_eol      (word_eol),
    .word_line     (word_line),
    .frame_width   (frame_width),
    .frame_config  (frame_config),
    .write_valid   (write_valid),
    .write_buffer  (write_buffer),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .write_column  (write_column),
    .band_start    (band_start),
    .band_end      (band_end),
    .band_buffer   (band_buffer),
    .band_row      (band_row),
    .band_width    (band_width),
    .band_config   (band_config)
  );

  // Tile signatures
  wire         crc_done;
  wire [479:0] crc_state;
  wire         band_complete;
  wire         band_complete_buffer;
  wire [8:0]   band_complete_row;
  wire [14:0]  band_complete_dirty;
  wire [3:0]   band_complete_ncols;
  wire [11:0]  band_complete_width;
  wire [3:0]   band_complete_config;
  wire         band_result;
  wire         band_result_buffer;
  wire [8:0]   band_result_row;
  wire [3:0]   band_result_config;
  wire         band_result_sent;

  brg_crc u_crc (
    .core_clk     (core_clock),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_column (write_column),
    .band_start   (band_start),
    .band_end     (band_end),
    .crc_done     (crc_done),
    .crc_state    (crc_state)
  );

  brg_sigstore u_sigstore (
    .core_clk             (core_clock),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .band_start           (band_start),
    .band_buffer          (band_buffer),
    .band_row             (band_row),
    .band_width           (band_width),
    .band_config          (band_config),
    .crc_done             (crc_done),
    .crc_state            (crc_state),
    .config_advance       (config_advance),
    .frame_config         (frame_config),
    .band_result          (band_result),
    .band_result_buffer   (band_result_buffer),
    .band_result_row      (band_result_row),
    .band_result_config   (band_result_config),
    .band_result_sent     (band_result_sent),
    .band_complete        (band_complete),
    .band_complete_buffer (band_complete_buffer),
    .band_complete_row    (band_complete_row),
    .band_complete_dirty  (band_complete_dirty),
    .band_complete_ncols  (band_complete_ncols),
    .band_complete_width  (band_complete_width),
    .band_complete_config (band_complete_config)
  );

  // Band buffer
  wire         read_valid;
  wire         read_buffer;
  wire [1:0]   read_line;
  wire [7:0]   read_word;
  wire         read_ready;
  wire         read_data_valid;
  wire [255:0] read_data;

  brg_band_buffer u_band_buffer (
    .core_clk        (core_clock),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_buffer    (write_buffer),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_buffer     (read_buffer),
    .read_line       (read_line),
    .read_word       (read_word),
    .read_ready      (read_ready),
    .read_data_valid (read_data_valid),
    .read_data       (read_data)
  );

  // Windows and packets
  wire         drop_event;
  wire         window_valid;
  wire         window_ready;
  wire [3:0]   window_first_column;
  wire [3:0]   window_last_column;
  wire [11:0]  window_width;
  wire [8:0]   window_row;
  wire         window_buffer;
  wire         window_final;
  wire         window_cut;
  wire         burst_open;
  wire         band_finished;
  wire         egress_open;
  wire         egress_flush;
  wire         egress_space;
  wire         burst_done;
  wire         egress_write;
  wire [63:0]  egress_data;
  wire         egress_last;
  wire [2:0]   egress_bytes;

  brg_window #(
    .WINDOW_SLOTS (WINDOW_SLOTS)
  ) u_window (
    .core_clk             (core_clock),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .band_start           (band_start),
    .band_start_buffer    (band_buffer),
    .band_complete        (band_complete),
    .band_complete_buffer (band_complete_buffer),
    .band_complete_row    (band_complete_row),
    .band_complete_dirty  (band_complete_dirty),
    .band_complete_ncols  (band_complete_ncols),
    .band_complete_width  (band_complete_width),
    .band_complete_config (band_complete_config),
    .band_result          (band_result),
    .band_result_buffer   (band_result_buffer),
    .band_result_row      (band_result_row),
    .band_result_config   (band_result_config),
    .band_result_sent     (band_result_sent),
    .drop_event           (drop_event),
    .window_valid         (window_valid),
    .window_ready         (window_ready),
    .window_first_column  (window_first_column),
    .window_last_column   (window_last_column),
    .window_width         (window_width),
    .window_row           (window_row),
    .window_buffer        (window_buffer),
    .window_final         (window_final),
    .window_cut           (window_cut),
    .burst_open           (burst_open),
    .band_finished        (band_finished),
    .egress_open          (egress_open),
    .egress_flush         (egress_flush),
    .burst_done           (burst_done)
  );

  brg_formatter u_formatter (
    .core_clk            (core_clock),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .window_valid        (window_valid),
    .window_ready        (window_ready),
    .window_first_column (window_first_column),
    .window_last_column  (window_last_column),
    .window_width        (window_width),
    .window_row          (window_row),
    .window_buffer       (window_buffer),
    .window_final        (window_final),
    .window_cut          (window_cut),
    .burst_open          (burst_open),
    .band_finished       (band_finished),
    .read_valid          (read_valid),
    .read_buffer         (read_buffer),
    .read_line           (read_line),
    .read_word           (read_word),
    .read_ready          (read_ready),
    .read_data_valid     (read_data_valid),
    .read_data           (read_data),
    .egress_open         (egress_open),
    .egress_space        (egress_space),
    .egress_write        (egress_write),
    .egress_data         (egress_data),
    .egress_last         (egress_last),
    .egress_bytes        (egress_bytes)
  );

  // Egress FIFO and DSI word port
  brg_egress u_egress (
    .core_clk       (core_clock),
    .core_rst       (core_rst),
    .dsi_clk        (dsi_clock),
    .dsi_rst        (dsi_rst),
    .scan_en        (scan_en),
    .egress_write   (egress_write),
    .egress_data    (egress_data),
    .egress_last    (egress_last),
    .egress_bytes   (egress_bytes),
    .egress_space   (egress_space),
    .egress_open    (egress_open),
    .egress_flush   (egress_flush),
    .burst_done     (burst_done),
    .dsi_word_data  (dsi_word_data),
    .dsi_word_valid (dsi_word_valid),
    .dsi_word_last  (dsi_word_last),
    .dsi_word_bytes (dsi_word_bytes),
    .dsi_word_ready (dsi_word_ready)
  );

  // Interrupts
  brg_status u_status (
    .core_clk         (core_clock),
    .core_rst         (core_rst),
    .te_in            (te_in),
    .drop_event       (drop_event),
    .cfg_reject       (cfg_reject),
    .cfg_enable_write (cfg_enable_write),
    .cfg_enable       (cfg_enable),
    .cfg_clear        (cfg_clear),
    .cfg_te_write     (cfg_te_write),
    .cfg_te_polarity  (cfg_te_polarity),
    .cfg_te_both      (cfg_te_both),
    .fifo_overflow    (fifo_overflow),
    .irq              (irq),
    .irq_cause        (irq_cause)
  );

endmodule
