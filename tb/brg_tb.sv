// Daydream-BRG top-level testbench. Expected bursts come from tests/cases/TEST.hex, written by model/gen_cases.py.
`timescale 1ns/1ps

module brg_tb;

  localparam real PIX_PERIOD = 13.468;
  localparam real DSI_PERIOD = 8.0;
  localparam real RESET_NS = 216.0;
  localparam int CASE_WORDS = 1 << 18;
  localparam int PANEL_LINES = 1080;
  localparam int PANEL_STRIDE = 1920 * 3;
  localparam int BURST_BYTES = 32768;
  localparam int DRAIN_LIMIT = 25662;
  localparam int IDLE_CYCLES = 64;
  localparam int SHORT_IDLE_CYCLES = 8;
  localparam real DRAIN_TIMEOUT_NS = 400000.0;
  localparam int MAX_ERRORS = 8;

  // step flags, actions, expectation kinds and options, as in model/gen_cases.py
  localparam int FRAME = 1, WAIT = 2, CHECKPOINT = 4, LOOSE = 8, CHECK_IRQ = 16, START_NOW = 32, TE_PULSE = 64,
                 SHORT_WAIT = 128;
  localparam int NONE = 0, TE_SET = 1, HOLD = 2, DSI_CUT = 3, CORE_RESET_BURST = 4, PIXEL_RESET = 5,
                 RANDOM_RESET = 6, CORE_RESET_IDLE = 7, DSI_RESET_IDLE = 8, ABANDON = 9, LONG_LINES = 10,
                 SHORT_LINES = 11, MEET = 12, GRANT = 13, TE_DECODE = 14, REPORT_MEET = 15, SLOW_CORE = 16;
  localparam int EXACT = 0, CUT = 1, FILLER = 2, DROP = 3;
  localparam int ENDS_LAST = 0, ENDS_CUT = 1, ENDS_FILLER = 2;
  localparam int TRACK_IRQ = 1, DRAIN_FIGURE = 2;
  localparam int READY_HIGH = 0, READY_RANDOM = 1;
  // MEET takes the lines that start band R (a mask), the kind and two values:
  //   MEET_DONE               first and last offset to reach
  //   MEET_START, MEET_BUILD  first guess, and the words to let through (0 for all)
  //   MEET_START_AHEAD        cycles by which the drop comes ahead of the start meeting
  //   MEET_WINDOW             first guess, and the word after which Q's own burst is held
  //   MEET_WINDOW_AHEAD       cycles ahead of the window meeting, and the held word
  localparam int MEET_DONE = 0, MEET_START = 1, MEET_BUILD = 2, MEET_START_AHEAD = 3, MEET_WINDOW = 4,
                 MEET_WINDOW_AHEAD = 5;
  // REPORT_MEET takes Q's row, the offset in core_clk cycles at which P's held word is taken, and the row and word
  // at which the next burst is held (word 0 for none)
  // SLOW_CORE takes the core_clk period in ps for the pixel words of the frame

  // a rejected configuration word: reserved bit 95, size write, enables and clears
  localparam logic [95:0] JUNK_WORD = {1'b1, 61'd0, 4'hF, 1'b1, 4'hF, 1'b1, 12'd4, 12'd32};

  // ports
  logic core_clk = 0;
  logic pix_clk = 0;
  logic dsi_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic pix_rst_n = 0;
  logic dsi_rst_n = 0;
  logic pixel_valid = 0;
  logic [95:0] pixel_data = 0;
  logic pixel_sof = 0;
  logic pixel_eol = 0;
  logic pixel_cfg = 0;
  logic dsi_word_ready = 0;
  logic te_in = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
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
    .dsi_word_ready (dsi_word_ready),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .irq            (irq),
    .irq_cause      (irq_cause),
    .te_in          (te_in),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_folder = "tests/cases";
  int seed = 1;
  real core_period = 0.9;
  real rated_core_period = 0.9;
  bit core_period_changed = 0;
  int options = 0;
  int errors = 0;
  bit verbose = 0;
  bit clocks_go = 0;
  bit monitor_on = 0;
  real core_phase = 0.0;
  real pix_phase = 0.0;
  real dsi_phase = 0.0;

  // own random generators, so that a run repeats under any simulator seed
  logic [31:0] ready_random = 32'h1;
  logic [31:0] event_random = 32'h1;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns, test %s step %0d: %s", $realtime, test_name, step_index, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  // clocks
  initial begin : core_clock
    wait (clocks_go);
    #(core_phase);
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  initial begin : pixel_clock
    wait (clocks_go);
    #(pix_phase);
    forever begin
      pix_clk = 1;
      #(PIX_PERIOD / 2.0);
      pix_clk = 0;
      #(PIX_PERIOD / 2.0);
    end
  end

  initial begin : dsi_clock
    wait (clocks_go);
    #(dsi_phase);
    forever begin
      dsi_clk = 1;
      #(DSI_PERIOD / 2.0);
      dsi_clk = 0;
      #(DSI_PERIOD / 2.0);
    end
  end

  // case file
  logic [31:0] case_mem [0:CASE_WORDS-1];
  int case_pos = 0;

  function automatic logic [31:0] take();
    take = case_mem[case_pos];
    case_pos++;
  endfunction

  function automatic logic [95:0] take_word();
    logic [31:0] low;
    logic [31:0] middle;
    low = take();
    middle = take();
    return {take(), middle, low};
  endfunction

  // current step
  int step_index = -1;
  int step_count = 0;
  int step_flags = 0;
  int frame_width = 0;
  int frame_height = 0;
  int frame_line = 0;
  int frame_vblank = 0;
  int frame_gap = 0;
  int ready_pattern = READY_HIGH;
  int ready_duty = 256;
  int action = NONE;
  int params [4];
  logic [95:0] configs [$];
  logic [95:0] injects [$];
  logic [95:0] midframe_words [$];
  int midframe_lines [$];
  logic [31:0] seeds [0:4049];
  int poke_x [$];
  int poke_y [$];
  int poke_channel [$];
  int poke_mask [$];
  int expected_cause = 0;
  int expected_irq = 0;
  int expected_enable = 0;

  // expected bursts, in order over all steps
  typedef struct {
    int kind;
    int band;
    int alternatives;
    int base;
    int step;
  } expectation_t;
  expectation_t expectations [$];
  int alternative_data [$];

  function automatic bit optional(expectation_t entry);
    if (entry.kind != EXACT && entry.kind != DROP) return 0;
    for (int index = 0, position = entry.base; index < entry.alternatives; index++) begin
      if (alternative_data[position] == 0) return 1;
      position += 3 + alternative_data[position + 2];
    end
    return 0;
  endfunction

  function automatic bit mandatory_left();
    foreach (expectations[index])
      if (!optional(expectations[index])) return 1;
    return 0;
  endfunction

  // pixel content
  function automatic logic [23:0] pixel_value(int x, int y);
    logic [31:0] hash;
    logic [23:0] value;
    hash = seeds[(y / 4) * 15 + x / 128] ^ (x * 32'h9E3779B1) ^ (y * 32'h85EBCA77);
    hash ^= hash << 13;
    hash ^= hash >> 17;
    hash ^= hash << 5;
    value = hash[23:0];
    foreach (poke_x[index])
      if (poke_x[index] == x && poke_y[index] == y) value[8 * poke_channel[index] +: 8] ^= poke_mask[index][7:0];
    return value;
  endfunction

  // resets, released from the pixel driver at a falling pix_clk edge
  real core_release_time = 300.0;
  real pix_release_time = 300.0;
  real dsi_release_time = 300.0;
  int core_release_edges = 0;
  int pix_release_edges = 0;
  int core_low_edges = 0;
  int pix_count = 0;
  bit core_junk = 0;
  int inject_index = 0;
  int inject_count = 0;
  real irq_quiet_until = 0.0;
  int enable_known = 0;
  bit te_toggle_at_release = 0;

  always @(posedge pix_clk) begin
    pix_count++;
    core_release_edges = core_rst_n ? core_release_edges + 1 : 0;
    pix_release_edges = pix_rst_n ? pix_release_edges + 1 : 0;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
  end

  function automatic void assert_resets(input int mask);
    if (mask & 1) begin
      pix_rst_n = 0;
      pix_release_time = $realtime + RESET_NS;
    end
    if (mask & 2) begin
      core_rst_n = 0;
      core_release_time = $realtime + RESET_NS;
      irq_quiet_until = $realtime + 1.0e6;
    end
    if (mask & 4) begin
      dsi_rst_n = 0;
      dsi_release_time = $realtime + RESET_NS;
    end
  endfunction

  function automatic void release_resets();
    if (!pix_rst_n && $realtime >= pix_release_time) pix_rst_n = 1;
    if (!dsi_rst_n && $realtime >= dsi_release_time) dsi_rst_n = 1;
    if (!core_rst_n && $realtime >= core_release_time) begin
      core_rst_n = 1;
      if (te_toggle_at_release) te_in = ~te_in;
      te_toggle_at_release = 0;
      core_junk = 0;
      irq_quiet_until = $realtime + 400.0;
    end
  endfunction

  // ready hold, set by a burst trigger and released at a pixel position
  bit hold_active = 0;
  int hold_release_step = 0;
  int frame_pix = -1;
  int hold_release_pix = 0;

  // Meetings. A held word of band P is released on a chosen dsi_clk edge, so that the core sees it a set number
  // of core_clk cycles from the drop that the first word of band R causes. The drop shows at the port as the
  // rising edge of irq_cause[1]. Its latency after the pixel edge that takes R's first word is unknown to us, so
  // we bound it from each trial: the drop lands on the first core_clk edge after that edge plus the latency.
  localparam int MEET_DELAYS = 128;
  localparam real MEET_MARGIN = 0.02;
  localparam real MEET_GUESS = 48.0;
  real meet_latency_low = -1.0e9;
  real meet_latency_high = 1.0e9;
  bit meet_active = 0;
  bit meet_release_armed = 0;
  real meet_release_time = 0.0;
  int meet_kind = MEET_DONE;
  int meet_step = -1;
  int meet_target = 0;
  real meet_pixel_time = 0.0;
  real meet_transfer_time = -1.0;
  real meet_drop_time = -1.0;
  int meet_first = 0;
  int meet_last = -1;
  bit meet_reached [int];
  int meet_trials = 0;
  int meet_start_target = 0;
  bit meet_start_known = 0;
  int meet_start_hits = 0;
  int meet_start_trials = 0;
  int meet_start_length = -1;
  int meet_base_length = -1;
  int meet_grant = 0;
  int meet_window_target = 0;
  bit meet_window_known = 0;
  int meet_window_hits = 0;
  int meet_window_trials = 0;

  // report meetings
  bit report_release_armed = 0;
  real report_release_time = 0.0;

  // pixel port driver, one word per call
  task automatic pix_cycle(input logic valid, input logic [95:0] data, input logic sof, input logic eol, input logic cfg);
    @(negedge pix_clk);
    release_resets();
    if (!core_rst_n && core_junk && core_low_edges >= 4) begin
      valid = 1;
      data = JUNK_WORD;
      sof = 0;
      eol = 0;
      cfg = 1;
    end else if (inject_index < inject_count && core_rst_n && core_release_edges >= 7) begin
      valid = 1;
      data = injects[inject_index];
      sof = 0;
      eol = 0;
      cfg = 1;
      inject_index++;
      irq_quiet_until = $realtime + 400.0;
      enable_known = expected_enable;
    end
    pixel_valid = valid;
    pixel_data = data;
    pixel_sof = sof;
    pixel_eol = eol;
    pixel_cfg = cfg;
    if (frame_pix >= 0) frame_pix++;
    if (hold_active && (step_index > hold_release_step || (step_index == hold_release_step && frame_pix >= hold_release_pix))) begin
      hold_active = 0;
      if (verbose) $display("hold released at %0.1f ns", $realtime);
    end
  endtask

  task automatic pix_idle();
    pix_cycle(0, '0, 0, 0, 0);
  endtask

  task automatic pix_config(input logic [95:0] word);
    pix_cycle(1, word, 0, 0, 1);
    irq_quiet_until = $realtime + 400.0;
  endtask

  // DSI side state
  logic [7:0] burst_bytes [0:BURST_BYTES-1];
  int burst_length = 0;
  int burst_words = 0;
  bit in_burst = 0;
  bit burst_core_reset = 0;
  int burst_words_at_reset = 0;
  int current_row = -1;
  real burst_first_time = 0.0;
  real burst_last_time = 0.0;
  int idle_cycles = 0;
  int dsi_low_edges = 0;
  bit dsi_reset_recent = 0;
  bit previous_valid = 0;
  bit previous_ready = 0;
  logic [63:0] previous_data = 0;
  bit previous_last = 0;
  logic [2:0] previous_bytes = 0;
  bit loose_active = 0;
  int monitor_width = 1920;
  int monitor_height = 1080;
  int ready_low_cycles = 0;
  int cut_quiet = 0;
  int bursts_seen = 0;
  longint words_seen = 0;
  int drain_cycles = 0;
  int full_bands = 0;

  // burst trigger
  bit trigger_armed = 0;
  int trigger_kind = NONE;
  int trigger_row = 0;
  int trigger_count = 0;
  int trigger_ready_low = 0;
  real trigger_time = 0.0;
  bit core_reset_ready_low = 0;

  // panel memory, written by the memory-write packets
  logic [7:0] panel [0:PANEL_LINES*PANEL_STRIDE-1];

  always @(posedge dsi_clk) dsi_low_edges = dsi_rst_n ? 0 : dsi_low_edges + 1;

  // checksums
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc ^= {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [15:0] crc16_bytes(int start, int count);
    logic [15:0] crc = 16'hFFFF;
    for (int index = start; index < start + count; index++) begin
      crc ^= {8'd0, burst_bytes[index]};
      for (int bit_index = 0; bit_index < 8; bit_index++) crc = crc[0] ? (crc >> 1) ^ 16'h8408 : crc >> 1;
    end
    return crc;
  endfunction

  function automatic logic [7:0] dsi_ecc(logic [23:0] d);
    logic [7:0] ecc;
    ecc[0] = d[0]^d[1]^d[2]^d[4]^d[5]^d[7]^d[10]^d[11]^d[13]^d[16]^d[20]^d[21]^d[22]^d[23];
    ecc[1] = d[0]^d[1]^d[3]^d[4]^d[6]^d[8]^d[10]^d[12]^d[14]^d[17]^d[20]^d[21]^d[22]^d[23];
    ecc[2] = d[0]^d[2]^d[3]^d[5]^d[6]^d[9]^d[11]^d[12]^d[15]^d[18]^d[20]^d[21]^d[22];
    ecc[3] = d[1]^d[2]^d[3]^d[7]^d[8]^d[9]^d[13]^d[14]^d[15]^d[19]^d[20]^d[21]^d[23];
    ecc[4] = d[4]^d[5]^d[6]^d[7]^d[8]^d[9]^d[16]^d[17]^d[18]^d[19]^d[20]^d[22]^d[23];
    ecc[5] = d[10]^d[11]^d[12]^d[13]^d[14]^d[15]^d[16]^d[17]^d[18]^d[19]^d[21]^d[22]^d[23];
    ecc[7:6] = 2'b00;
    return ecc;
  endfunction

  // burst parser: checks every packet and writes complete memory writes into the panel
  int parsed_row = -1;
  int parsed_windows = 0;
  int parsed_x0 [8];
  int parsed_x1 [8];

  function automatic bit parse_burst(int length, bit must_complete);
    int position = 0;
    int stage = 0;
    int x0 = 0;
    int x1 = 0;
    int y0 = 0;
    int previous_x1 = -1;
    parsed_row = -1;
    parsed_windows = 0;
    while (position < length) begin
      int count;
      logic [7:0] command;
      if (position + 4 > length) break;
      count = {burst_bytes[position + 2], burst_bytes[position + 1]};
      if (burst_bytes[position] != 8'h39) begin
        fail($sformatf("packet at byte %0d has data identifier %02x", position, burst_bytes[position]));
        return 0;
      end
      if (burst_bytes[position + 3] != dsi_ecc({burst_bytes[position + 2], burst_bytes[position + 1], burst_bytes[position]})) begin
        fail($sformatf("packet at byte %0d has ECC %02x, expected %02x", position, burst_bytes[position + 3],
                       dsi_ecc({burst_bytes[position + 2], burst_bytes[position + 1], burst_bytes[position]})));
        return 0;
      end
      if (position + 6 + count > length) break;
      if (crc16_bytes(position + 4, count) != {burst_bytes[position + 5 + count], burst_bytes[position + 4 + count]}) begin
        fail($sformatf("packet at byte %0d has checksum %04x, expected %04x", position,
                       {burst_bytes[position + 5 + count], burst_bytes[position + 4 + count]}, crc16_bytes(position + 4, count)));
        return 0;
      end
      command = burst_bytes[position + 4];
      if (stage == 0) begin
        x0 = {burst_bytes[position + 5], burst_bytes[position + 6]};
        x1 = {burst_bytes[position + 7], burst_bytes[position + 8]};
        if (command != 8'h2A || count != 5) begin
          fail($sformatf("packet at byte %0d: command %02x, word count %0d, expected CASET", position, command, count));
          return 0;
        end
        if (x0 % 128 != 0 || x1 < x0 || x1 >= monitor_width || ((x1 + 1) % 128 != 0 && x1 != monitor_width - 1) || x0 <= previous_x1) begin
          fail($sformatf("CASET %0d to %0d is not a window of width %0d", x0, x1, monitor_width));
          return 0;
        end
      end else if (stage == 1) begin
        y0 = {burst_bytes[position + 5], burst_bytes[position + 6]};
        if (command != 8'h2B || count != 5 || y0 % 4 != 0 || {burst_bytes[position + 7], burst_bytes[position + 8]} != y0 + 3
            || y0 + 3 >= monitor_height || (parsed_row >= 0 && parsed_row != y0 / 4)) begin
          fail($sformatf("packet at byte %0d: command %02x, word count %0d, lines %0d to %0d, expected PASET of one band",
                         position, command, count, y0, {burst_bytes[position + 7], burst_bytes[position + 8]}));
          return 0;
        end
        parsed_row = y0 / 4;
      end else begin
        if (command != 8'h2C || count != 1 + 12 * (x1 - x0 + 1)) begin
          fail($sformatf("packet at byte %0d: command %02x, word count %0d, expected a memory write of %0d", position,
                         command, count, 1 + 12 * (x1 - x0 + 1)));
          return 0;
        end
        if (y0 + 4 <= PANEL_LINES)
          for (int index = 0; index < count - 1; index++)
            panel[(y0 + index / (3 * (x1 - x0 + 1))) * PANEL_STRIDE + 3 * x0 + index % (3 * (x1 - x0 + 1))] = burst_bytes[position + 5 + index];
        if (parsed_windows < 8) begin
          parsed_x0[parsed_windows] = x0;
          parsed_x1[parsed_windows] = x1;
        end
        parsed_windows++;
        previous_x1 = x1;
      end
      stage = (stage + 1) % 3;
      position += 6 + count;
    end
    // a dropped burst may end after its CASET or PASET, so only a cut packet fails here
    if (must_complete && position != length) begin
      fail($sformatf("burst of %0d bytes ends inside a packet (parsed %0d bytes, %0d windows)", length, position, parsed_windows));
      return 0;
    end
    return position == length;
  endfunction

  function automatic string window_text(int base, int count);
    string text = "";
    for (int index = 0; index < count; index++)
      text = {text, $sformatf(" %0d-%0d", alternative_data[base + index] >>> 16, alternative_data[base + index] & 16'hFFFF)};
    return text;
  endfunction

  function automatic string seen_windows();
    string text = "";
    for (int index = 0; index < parsed_windows && index < 8; index++) text = {text, $sformatf(" %0d-%0d", parsed_x0[index], parsed_x1[index])};
    return text;
  endfunction

  // compare one finished burst with the next expectation
  function automatic void finish_burst(int ends);
    logic [31:0] crc = 32'hFFFFFFFF;
    int length = burst_length;
    int row;
    bit complete;
    expectation_t entry;
    in_burst = 0;
    bursts_seen++;
    if (ends == ENDS_FILLER) length -= 8;
    complete = parse_burst(length, ends == ENDS_LAST);
    row = parsed_row >= 0 ? parsed_row : current_row;
    for (int index = 0; index < length; index++) crc = crc32_byte(crc, burst_bytes[index]);
    crc = ~crc;
    if (verbose)
      $display("burst at %0.1f ns: band %0d, %0d words, %0d bytes, crc %08x, windows%s, %s", $realtime, row, burst_words,
               length, crc, seen_windows(), ends == ENDS_LAST ? "last" : ends == ENDS_CUT ? "cut" : "filler");

    if ((options & DRAIN_FIGURE) && ends == ENDS_LAST && parsed_windows == 1 && parsed_x0[0] == 0 && parsed_x1[0] == 1919) begin
      int cycles = $rtoi((burst_last_time - burst_first_time) / core_period + 0.5);
      full_bands++;
      if (cycles > drain_cycles) drain_cycles = cycles;
    end

    if (loose_active) return;

    // a burst that ended after its CASET names no band, so it may stand for an optional drop
    while (expectations.size() > 0 && expectations[0].band != row && !(row < 0 && expectations[0].kind == DROP)
           && optional(expectations[0])) void'(expectations.pop_front());
    if (expectations.size() == 0) begin
      fail($sformatf("burst for band %0d (%0d bytes) where none was expected", row, length));
      return;
    end
    entry = expectations.pop_front();
    if (entry.band != row && !(row < 0 && entry.kind == DROP)) begin
      fail($sformatf("burst for band %0d where step %0d expected band %0d", row, entry.step, entry.band));
      return;
    end
    case (entry.kind)
      EXACT: begin
        bit matched = 0;
        string wanted = "";
        if (ends != ENDS_LAST) fail($sformatf("band %0d burst was cut (%0d bytes)", row, length));
        for (int index = 0, position = entry.base; index < entry.alternatives; index++) begin
          if (alternative_data[position] == length && alternative_data[position + 1] == crc) matched = 1;
          wanted = {wanted, $sformatf(" [%0d bytes, crc %08x, windows%s]", alternative_data[position],
                                      alternative_data[position + 1], window_text(position + 3, alternative_data[position + 2]))};
          position += 3 + alternative_data[position + 2];
        end
        if (!matched)
          fail($sformatf("band %0d burst of step %0d: seen %0d bytes, crc %08x, windows%s; expected%s", row, entry.step,
                         length, crc, seen_windows(), wanted));
      end
      CUT: if (ends != ENDS_CUT) fail($sformatf("band %0d burst was expected to be cut by the DSI reset", row));
      FILLER: if (ends != ENDS_FILLER) fail($sformatf("band %0d burst did not end with the filler word after the core reset", row));
      DROP: begin
        bit matched = optional(entry) || entry.alternatives == 0;
        if (ends != ENDS_LAST || !complete) fail($sformatf("dropped band %0d burst did not end on a whole packet", row));
        for (int index = 0, position = entry.base; index < entry.alternatives; index++) begin
          if (alternative_data[position] == length && alternative_data[position + 1] == crc) matched = 1;
          position += 3 + alternative_data[position + 2];
        end
        if (!matched) fail($sformatf("dropped band %0d burst of step %0d: seen %0d bytes, crc %08x, not one of the %0d expected",
                                     row, entry.step, length, crc, entry.alternatives));
        if (meet_active && meet_kind != MEET_DONE && entry.step == meet_step) begin
          meet_start_length = length;
          meet_base_length = entry.alternatives > 0 ? alternative_data[entry.base] : -1;
        end
      end
      default: fail($sformatf("case file has expectation kind %0d", entry.kind));
    endcase
  endfunction

  // DSI word port monitor: sampled half a cycle before each rising edge, where ready is also driven
  int random_low_run = 0;

  function automatic bit ready_choice();
    if (hold_active || ready_low_cycles > 0 || cut_quiet > 0) return 0;
    if (ready_pattern == READY_RANDOM) begin
      if (random_low_run > 0) begin
        random_low_run--;
        return 0;
      end
      if (next_random(ready_random) % 512 == 0) random_low_run = 20 + next_random(ready_random) % 40;
      return (next_random(ready_random) % 256) < ready_duty;
    end
    return 1;
  endfunction

  function automatic void fire_trigger();
    trigger_armed = 0;
    if (verbose) $display("trigger %0d at %0.1f ns, band %0d word %0d", trigger_kind, $realtime, current_row, burst_words);
    case (trigger_kind)
      HOLD: hold_active = 1;
      DSI_CUT: begin
        cut_quiet = 3;
        assert_resets(4);
      end
      CORE_RESET_BURST: begin
        assert_resets(2);
        core_junk = 1;
        inject_index = 0;
        inject_count = injects.size();
        burst_words_at_reset = burst_words;
        core_reset_ready_low = trigger_ready_low > 0;
        if (trigger_ready_low > 0) ready_low_cycles = trigger_ready_low;
      end
      default: ;
    endcase
  endfunction

  function automatic void monitor_cycle();
    bit valid = dsi_word_valid;
    logic [63:0] data = dsi_word_data;
    bit last = dsi_word_last;
    logic [2:0] bytes = dsi_word_bytes;
    bit ready;
    bit exempt;
    bit report_released = 0;

    if (previous_valid && !previous_ready && !dsi_reset_recent && dsi_rst_n) begin
      if (!valid) fail("dsi_word_valid fell before the word was taken");
      else if (data != previous_data || last != previous_last || bytes != previous_bytes)
        fail($sformatf("word changed while held: %016x last %0d bytes %0d, then %016x last %0d bytes %0d", previous_data,
                       previous_last, previous_bytes, data, last, bytes));
    end
    if (dsi_low_edges >= 3 && valid) fail("dsi_word_valid high during the DSI reset");
    if (dsi_low_edges >= 3 && in_burst) finish_burst(ENDS_CUT);
    if (!core_rst_n && in_burst && !burst_core_reset) begin
      burst_core_reset = 1;
      burst_words_at_reset = burst_words;
    end

    // only a burst that started after its band's first line, so not one of an earlier frame in the same row
    if (trigger_armed && in_burst && current_row == trigger_row && burst_words >= trigger_count && burst_first_time >= trigger_time)
      fire_trigger();
    if (meet_release_armed && $realtime >= meet_release_time - 0.001) begin
      meet_release_armed = 0;
      hold_active = 0;
    end
    if (report_release_armed && $realtime >= report_release_time - 0.001) begin
      report_release_armed = 0;
      report_released = 1;
      hold_active = 0;
    end

    ready = ready_choice();
    if (ready_low_cycles > 0) ready_low_cycles--;
    if (cut_quiet > 0) cut_quiet--;
    dsi_word_ready = ready;

    exempt = burst_core_reset || !dsi_rst_n || dsi_reset_recent;
    if (in_burst && ready && !valid && !exempt) fail($sformatf("no word presented inside a burst with ready high (word %0d)", burst_words));

    if (report_released && !(valid && ready && last)) fail("the word released for the report meeting is not a held last word");
    if (valid && ready) begin
      if (meet_active && !meet_release_armed && meet_transfer_time < 0) meet_transfer_time = $realtime + DSI_PERIOD / 2.0;
      if (meet_grant > 0 && !hold_active) begin
        meet_grant--;
        if (meet_grant == 0) hold_active = 1;
      end
      if (!in_burst) begin
        in_burst = 1;
        burst_length = 0;
        burst_words = 0;
        burst_first_time = $realtime;
        burst_core_reset = !core_rst_n;
        burst_words_at_reset = 0;
        current_row = -1;
      end
      if (!last && bytes != 0) fail($sformatf("dsi_word_bytes %0d on a word that is not the last", bytes));
      for (int index = 0; index < 8; index++) begin
        if (last && bytes != 0 && index >= bytes) begin
          if (data[8 * index +: 8] != 0) fail($sformatf("byte %0d past the count %0d of the last word is %02x", index, bytes, data[8 * index +: 8]));
        end else if (burst_length < BURST_BYTES) begin
          burst_bytes[burst_length] = data[8 * index +: 8];
          burst_length++;
        end
      end
      burst_words++;
      words_seen++;
      burst_last_time = $realtime;
      if (burst_words == 3) current_row = {burst_bytes[16], burst_bytes[17]} / 4;
      if (last) begin
        bit filler = burst_core_reset && data == 0 && bytes == 0;
        if (filler && core_reset_ready_low && burst_words - burst_words_at_reset - 1 > 1)
          fail($sformatf("%0d words after the core reset with ready low, before the filler", burst_words - burst_words_at_reset - 1));
        if (filler && burst_words - burst_words_at_reset - 1 > 24)
          fail($sformatf("%0d words after the core reset before the filler", burst_words - burst_words_at_reset - 1));
        core_reset_ready_low = 0;
        finish_burst(filler ? ENDS_FILLER : ENDS_LAST);
      end
    end

    idle_cycles = (valid || in_burst) ? 0 : idle_cycles + 1;
    dsi_reset_recent = !dsi_rst_n;
    previous_valid = valid;
    previous_ready = ready;
    previous_data = data;
    previous_last = last;
    previous_bytes = bytes;
  endfunction

  always @(negedge dsi_clk) if (monitor_on) monitor_cycle();

  // interrupt output follows the causes one core_clk cycle later
  logic [3:0] cause_before = 0;

  initial begin : irq_tracking
    wait (monitor_on);
    if (options & TRACK_IRQ) begin
      forever begin
        @(negedge core_clk);
        if (core_rst_n && $realtime > irq_quiet_until && irq !== |(cause_before & enable_known[3:0]))
          fail($sformatf("irq %0d one cycle after irq_cause %04b with enable %04b", irq, cause_before, enable_known[3:0]));
        cause_before = irq_cause;
      end
    end
  end

  // The meeting and decode steps place events from core_phase and one fixed period, so they refuse to run once the
  // period has changed, and the change is refused while a meeting is still to be judged.
  function automatic void set_core_period(real period);
    if (meet_active || report_release_armed) fail("core_clk period changed while a meeting is open");
    if (options & DRAIN_FIGURE) fail("core_clk period changed in a run that measures the drain");
    core_period_changed = 1;
    core_period = period;
  endfunction

  function automatic void fixed_period_needed(string what);
    if (core_period_changed) fail($sformatf("%s after a change of the core_clk period", what));
  endfunction

  // meeting trials, where irq_cause[1] rises on a core_clk edge
  always @(posedge irq_cause[1])
    if (meet_active && meet_drop_time < 0) meet_drop_time = $realtime;

  function automatic real core_edge_after(real time_ns);
    return core_phase + ($floor((time_ns - core_phase) / core_period) + 1.0) * core_period;
  endfunction

  function automatic void meet_close();
    int offset;
    if (!meet_active) return;
    meet_active = 0;
    if (meet_kind == MEET_BUILD) begin
      if (meet_release_armed || meet_transfer_time < 0) fail($sformatf("meeting of step %0d: the held word was never taken", meet_step));
      meet_release_armed = 0;
      return;
    end
    if (meet_release_armed || meet_transfer_time < 0 || meet_drop_time < 0) begin
      meet_release_armed = 0;
      fail($sformatf("meeting of step %0d: %s", meet_step,
                     meet_drop_time < 0 ? "irq_cause[1] never rose" : "the held word was never taken"));
      return;
    end
    offset = $rtoi($floor((core_edge_after(meet_transfer_time) - meet_drop_time) / core_period + 0.5));
    if (meet_drop_time - meet_pixel_time - core_period > meet_latency_low)
      meet_latency_low = meet_drop_time - meet_pixel_time - core_period;
    if (meet_drop_time - meet_pixel_time < meet_latency_high) meet_latency_high = meet_drop_time - meet_pixel_time;
    if (meet_latency_low > meet_latency_high + 0.002)
      fail($sformatf("drop latency after the pixel edge is not constant (%0.3f to %0.3f ns)", meet_latency_low, meet_latency_high));
    $display("meeting of step %0d: kind %0d, offset %0d for %0d, drop latency %0.3f to %0.3f ns, dropped burst %0d bytes",
             meet_step, meet_kind, offset, meet_target, meet_latency_low, meet_latency_high, meet_start_length);
    if (meet_kind == MEET_DONE) begin
      meet_reached[offset] = 1;
      return;
    end
    if (meet_kind == MEET_START_AHEAD || meet_kind == MEET_WINDOW_AHEAD) begin
      if (offset != meet_target) fail($sformatf("meeting of step %0d landed at offset %0d, not %0d", meet_step, offset, meet_target));
      return;
    end

    // Q's own burst was held at the checksum of its first window. The drop that lets the second window's CASET
    // through is the one that the later trials are aimed from.
    if (meet_kind == MEET_WINDOW) begin
      int extra = meet_start_length - meet_base_length;
      meet_window_trials++;
      if (meet_start_length < 0 || meet_base_length < 0) fail($sformatf("meeting of step %0d: no dropped burst of Q", meet_step));
      else if (extra == 11) begin
        meet_window_hits++;
        meet_window_known = 1;
        meet_window_target = offset;
      end else if (!meet_window_known) begin
        if (extra == 0) meet_window_target = offset - 1;
        else if (extra == 22) meet_window_target = offset + 1;
        else meet_window_target = offset + 2;
      end
      return;
    end

    // The dropped band's burst tells where it started: after its drop (no burst), in the same cycle (CASET
    // only), one cycle before (CASET and PASET) or earlier (a memory write).
    meet_start_trials++;
    if (meet_start_length == 11) begin
      meet_start_hits++;
      meet_start_known = 1;
      meet_start_target = offset;
    end else if (!meet_start_known) begin
      if (meet_start_length < 0) meet_start_target = offset - 1;
      else if (meet_start_length == 22) meet_start_target = offset + 1;
      else meet_start_target = offset + 2;
    end
  endfunction

  // Picks the delay of R's first word and the dsi_clk edge for the held word. Once the drop latency is known to
  // within half a core_clk period, a delay is taken whose drop edge is certain. Until then the delay is taken
  // that splits the latency's bounds best.
  task automatic meet_plan();
    real now = $realtime;
    bit bounded = meet_latency_high < 1.0e8;
    bit known = bounded && (meet_latency_high - meet_latency_low) < core_period / 2.0;
    real best = 1.0e9;
    int delay = -1;
    real chosen_pixel = 0.0;
    real chosen_transfer = 0.0;

    fixed_period_needed("meeting step");
    meet_close();
    meet_kind = params[1];
    if (!hold_active) fail("no word is held for the meeting");
    if (irq_cause[1] && meet_kind != MEET_BUILD) fail("irq_cause[1] is already set when the meeting starts");
    if ((meet_kind == MEET_BUILD || meet_kind == MEET_START_AHEAD) && !(known && meet_start_known))
      fail("the meeting is built before its offset is known");
    if (meet_kind == MEET_WINDOW_AHEAD && !(known && meet_window_known)) fail("the window meeting is aimed before its offset is known");
    if (meet_kind == MEET_DONE) begin
      meet_first = params[2];
      meet_last = params[3];
      meet_grant = 0;
      // until the latency is known an offset may land one off, so aim at the middle
      meet_target = known ? meet_first : (meet_first + meet_last) / 2;
      while (meet_reached.exists(meet_target) && meet_target < meet_last) meet_target++;
    end else if (meet_kind == MEET_WINDOW || meet_kind == MEET_WINDOW_AHEAD) begin
      if (meet_window_trials == 0 && !meet_window_known) meet_window_target = params[2];
      meet_target = meet_kind == MEET_WINDOW ? meet_window_target : meet_window_target + params[2];
      meet_grant = 0;
    end else if (meet_kind == MEET_START_AHEAD) begin
      meet_target = meet_start_target + params[2];
      meet_grant = 0;
    end else begin
      if (meet_start_trials == 0 && !meet_start_known) meet_start_target = params[2];
      meet_target = meet_start_target;
      meet_grant = params[3];
    end

    for (int candidate = 0; candidate < MEET_DELAYS; candidate++) begin
      real pixel_time = now + (real'(candidate) + 1.5) * PIX_PERIOD;
      real low = pixel_time + (bounded ? meet_latency_low : MEET_GUESS);
      real high = pixel_time + (bounded ? meet_latency_high : MEET_GUESS);
      real split = core_edge_after(low - MEET_MARGIN);
      real score = 0.0;
      real drop_time;
      real due_edge;
      real transfer;
      if (known) begin
        if (split <= high + MEET_MARGIN) continue;
        drop_time = split;
      end else begin
        score = split > high ? 1.0e6 : (split - (low + high) / 2.0) * (split - (low + high) / 2.0);
        drop_time = core_edge_after((low + high) / 2.0);
      end
      due_edge = drop_time + real'(meet_target) * core_period;
      transfer = dsi_phase + $ceil((due_edge - core_period + MEET_MARGIN - dsi_phase) / DSI_PERIOD) * DSI_PERIOD;
      if (transfer > due_edge - MEET_MARGIN || transfer - DSI_PERIOD / 2.0 < now + 1.0) continue;
      if (score < best) begin
        best = score;
        delay = candidate;
        chosen_pixel = pixel_time;
        chosen_transfer = transfer;
        if (known) break;
      end
    end
    if (delay < 0) begin
      fail("no delay of the first word places the meeting");
      return;
    end

    meet_active = 1;
    meet_step = step_index;
    meet_trials++;
    meet_pixel_time = chosen_pixel;
    meet_release_time = chosen_transfer - DSI_PERIOD / 2.0;
    meet_release_armed = 1;
    meet_transfer_time = -1.0;
    meet_drop_time = -1.0;
    meet_start_length = -1;
    meet_base_length = -1;
    repeat (delay) pix_idle();
  endtask

  function automatic void meet_summary();
    string missing = "";
    meet_close();
    if (meet_trials == 0) return;
    for (int offset = meet_first; offset <= meet_last; offset++)
      if (!meet_reached.exists(offset)) missing = {missing, $sformatf(" %0d", offset)};
    $display("meetings: %0d trials, offsets %0d to %0d, burst starts in the drop cycle %0d of %0d", meet_trials,
             meet_first, meet_last, meet_start_hits, meet_start_trials);
    if (meet_window_trials > 0)
      $display("window meetings: second CASET through in %0d of %0d, aimed at %0d", meet_window_hits, meet_window_trials,
               meet_window_target);
    if (missing != "") fail($sformatf("meeting offsets never reached:%s", missing));
    if (meet_start_trials > 0 && meet_start_hits == 0) fail("no burst started in the cycle of its drop");
    if (meet_window_trials > 0 && meet_window_hits == 0) fail("no second window started in the cycle of its drop");
  endfunction

  // Report meetings. P's held last word is taken a set number of core_clk cycles after Q's last pixel word, so that
  // P's done report reaches the core near Q's judgement. A pixel word crosses to core_clk one pix_clk cycle after
  // the edge that takes it, so the offset counts from the first core_clk edge after that later pix_clk edge. Q's
  // last line is delayed by up to 127 pix_clk cycles, so that a dsi_clk edge falls in the wanted core_clk cycle and
  // neither pix_clk edge comes near a core_clk edge.
  task automatic report_plan();
    real now = $realtime;
    int words = frame_width / 4;
    int delay = -1;
    real pixel_time = 0.0;
    real due_edge = 0.0;
    real transfer = 0.0;

    fixed_period_needed("report meeting");
    if (!hold_active) fail("no word is held for the report meeting");
    for (int candidate = 0; candidate < MEET_DELAYS && delay < 0; candidate++) begin
      pixel_time = now + (real'(candidate + words) + 0.5) * PIX_PERIOD;
      if (core_phase_of(pixel_time) < MEET_MARGIN || core_phase_of(pixel_time) > core_period - MEET_MARGIN
          || core_phase_of(pixel_time + PIX_PERIOD) < MEET_MARGIN
          || core_phase_of(pixel_time + PIX_PERIOD) > core_period - MEET_MARGIN) continue;
      due_edge = core_edge_after(pixel_time + PIX_PERIOD) + real'(params[1]) * core_period;
      transfer = dsi_phase + $ceil((due_edge - core_period + MEET_MARGIN - dsi_phase) / DSI_PERIOD) * DSI_PERIOD;
      if (transfer <= due_edge - MEET_MARGIN && transfer - DSI_PERIOD / 2.0 > now + 1.0) delay = candidate;
    end
    if (delay < 0) begin
      fail("no delay of Q's last line places the report meeting");
      return;
    end
    report_release_time = transfer - DSI_PERIOD / 2.0;
    report_release_armed = 1;
    $display("report meeting of step %0d: offset %0d, last pixel word at %0.3f ns, held word taken at %0.3f ns",
             step_index, params[1], pixel_time, transfer);
    repeat (delay) pix_idle();
  endtask

  // TE edges against the decode cycle of a TE write
  localparam int TE_REPEAT_MIN = 16;
  localparam real TE_REPEAT_SLIP = 0.006;
  real te_cause0_rise = -1.0;
  real te_cause2_rise = -1.0;
  real te_cause2_fall = -1.0;
  real te_decode_edge = 0.0;
  real te_planned_edge = 0.0;

  always @(posedge irq_cause[0]) te_cause0_rise = $realtime;
  always @(posedge irq_cause[2]) te_cause2_rise = $realtime;
  always @(negedge irq_cause[2]) te_cause2_fall = $realtime;

  function automatic real core_phase_of(real time_ns);
    return time_ns - core_edge_after(time_ns) + core_period;
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // TE_DECODE takes the cycle of the TE edge (0 for the decode cycle D, 1 for D+1) and the level that te_in goes
  // to. A configuration word is decoded a fixed number of core_clk edges after the first one that follows the
  // pix_clk edge that takes it, so we send the word under test at the same phase to core_clk as a rejected word
  // just before it, whose irq_cause[2] shows the count. At 0.9 ns pix_clk returns to within 4 ps of a phase after
  // 28 cycles. Both words are sent between 35% and 85% of a core_clk cycle, because each later pix_clk edge on
  // their way through the ingress FIFO comes 32 ps earlier in the cycle and must stay clear of a core_clk edge.
  task automatic te_decode();
    int repeat_cycles = TE_REPEAT_MIN;
    real calibration_pixel;
    real te_time;

    fixed_period_needed("decode step");
    if (irq_cause[0] || irq_cause[2]) fail("irq_cause[0] or irq_cause[2] is set before the decode step");
    while (repeat_cycles < 2000 && magnitude(real'(repeat_cycles) * PIX_PERIOD
           - $floor(real'(repeat_cycles) * PIX_PERIOD / core_period + 0.5) * core_period) > TE_REPEAT_SLIP)
      repeat_cycles++;
    if (repeat_cycles == 2000) fail("pix_clk never returns to the phase of the rejected word");

    // the rejected word marks its decode cycle D: irq_cause[2] rises on the edge that ends D+1
    while (core_phase_of($realtime + 1.5 * PIX_PERIOD) < 0.35 * core_period
           || core_phase_of($realtime + 1.5 * PIX_PERIOD) > 0.85 * core_period) pix_idle();
    calibration_pixel = $realtime + 1.5 * PIX_PERIOD;
    te_cause2_rise = -1.0;
    pix_config(configs[0]);
    repeat (repeat_cycles - 1) pix_idle();
    if (te_cause2_rise < 0) begin
      fail("the rejected word raised no irq_cause[2]");
      pix_config(configs[1]);
      return;
    end

    // the word under test, with the TE edge detected in D or D+1, two core_clk edges after te_in is sampled
    te_decode_edge = core_edge_after(te_cause2_rise - 1.5 * core_period + real'(repeat_cycles) * PIX_PERIOD);
    te_planned_edge = te_decode_edge + real'(params[0]) * core_period;
    te_time = te_planned_edge - 2.5 * core_period;
    if (magnitude($realtime + 1.5 * PIX_PERIOD - calibration_pixel - real'(repeat_cycles) * PIX_PERIOD) > 0.001)
      fail("the word under test is not sent at the calibrated phase");
    te_cause0_rise = -1.0;
    te_cause2_fall = -1.0;
    fork
      begin
        #(te_time - $realtime);
        te_in = params[1][0];
      end
    join_none
    pix_config(configs[1]);
    if (verbose)
      $display("decode step: repeat %0d pix_clk, rejection at %0.3f ns, decode edge %0.3f ns, TE at %0.3f ns",
               repeat_cycles, te_cause2_rise, te_decode_edge, te_time);
  endtask

  // The word under test also clears irq_cause[2], which shows its decode cycle in the same way.
  function automatic void te_decode_check();
    if (magnitude(te_cause2_fall - te_decode_edge - core_period) > 0.01)
      fail($sformatf("the word under test cleared irq_cause[2] at %0.3f ns, not on the edge after its decode edge %0.3f ns",
                     te_cause2_fall, te_decode_edge));
    if (te_cause0_rise >= 0 && magnitude(te_cause0_rise - te_planned_edge) > 0.01)
      fail($sformatf("irq_cause[0] rose at %0.3f ns, not at the end of the planned cycle (%0.3f ns)", te_cause0_rise,
                     te_planned_edge));
  endfunction

  // sequencer
  task automatic drain_wait();
    real start = $realtime;
    int idle_needed = (step_flags & SHORT_WAIT) ? SHORT_IDLE_CYCLES : IDLE_CYCLES;
    idle_cycles = 0;
    while (mandatory_left() || idle_cycles < idle_needed || in_burst || hold_active) begin
      pix_idle();
      if ($realtime - start > DRAIN_TIMEOUT_NS) begin
        fail($sformatf("no drain after %0.0f ns: %0d expectations left, burst open %0d with %0d words, hold %0d",
                       DRAIN_TIMEOUT_NS, expectations.size(), in_burst, burst_words, hold_active));
        break;
      end
    end
    while (expectations.size() > 0 && optional(expectations[0])) void'(expectations.pop_front());
  endtask

  task automatic check_panel();
    int mismatches = 0;
    for (int y = 0; y < frame_height && y < PANEL_LINES; y++)
      for (int x = 0; x < frame_width; x++) begin
        logic [23:0] value = pixel_value(x, y);
        logic [23:0] seen = {panel[y * PANEL_STRIDE + 3 * x + 2], panel[y * PANEL_STRIDE + 3 * x + 1], panel[y * PANEL_STRIDE + 3 * x]};
        if (seen != value) begin
          if (mismatches < 3) $display("  panel pixel (%0d, %0d) is %06x, expected %06x", x, y, seen, value);
          mismatches++;
        end
      end
    if (mismatches) fail($sformatf("panel image differs from the frame in %0d pixels", mismatches));
  endtask

  // extra words of an over-long line
  function automatic logic [95:0] junk_value(int y, int w);
    logic [31:0] hash = params[1] ^ (y * 32'h85EBCA77) ^ (w * 32'hC2B2AE3D);
    hash ^= hash << 13;
    hash ^= hash >> 17;
    hash ^= hash << 5;
    return {hash, ~hash, hash ^ 32'h5A5A5A5A};
  endfunction

  // Words on the first edges after the fall may still be taken, because the reset is synchronised in two stages.
  task automatic pixel_reset_here();
    assert_resets(1);
    repeat (3) pix_idle();
    while (!pix_rst_n) pix_cycle(1, JUNK_WORD, 0, 0, 1);
    pix_cycle(1, JUNK_WORD, 0, 0, 1);
  endtask

  task automatic random_resets(input int mask, input int earliest, input int latest);
    int start = earliest + int'(next_random(event_random) % (latest - earliest + 1));
    while (frame_pix < start) @(negedge pix_clk);
    #(real'(next_random(event_random) % 13468) / 1000.0);
    assert_resets(mask);
    wait (core_rst_n && pix_rst_n && dsi_rst_n);
  endtask

  task automatic load_step();
    logic [31:0] tag = take();
    int count;
    if (tag[31:16] != 16'h5354) begin
      $display("BENCH FAIL: case file out of step at word %0d (%08x)", case_pos - 1, tag);
      $finish;
      wait (1'b0);
    end
    step_index = tag[15:0];
    step_flags = take();
    frame_width = take();
    frame_height = take();
    frame_line = take();
    frame_vblank = take();
    frame_gap = take();
    ready_pattern = take();
    ready_duty = take();
    action = take();
    for (int index = 0; index < 4; index++) params[index] = take();
    configs.delete();
    count = take();
    repeat (count) configs.push_back(take_word());
    injects.delete();
    count = take();
    repeat (count) injects.push_back(take_word());
    midframe_lines.delete();
    midframe_words.delete();
    count = take();
    repeat (count) begin
      midframe_lines.push_back(take());
      midframe_words.push_back(take_word());
    end
    count = take();
    for (int index = 0; index < count; index++) seeds[index] = take();
    poke_x.delete();
    poke_y.delete();
    poke_channel.delete();
    poke_mask.delete();
    count = take();
    repeat (count) begin
      logic [31:0] place = take();
      logic [31:0] change = take();
      poke_x.push_back(place[15:0]);
      poke_y.push_back(place[31:16]);
      poke_channel.push_back(change[7:0]);
      poke_mask.push_back(change[15:8]);
    end
    count = take();
    repeat (count) begin
      expectation_t entry;
      entry.kind = take();
      entry.band = take();
      entry.alternatives = take();
      entry.base = alternative_data.size();
      entry.step = step_index;
      repeat (entry.alternatives) begin
        int windows;
        alternative_data.push_back(take());
        alternative_data.push_back(take());
        windows = take();
        alternative_data.push_back(windows);
        repeat (windows) alternative_data.push_back(take());
      end
      expectations.push_back(entry);
    end
    expected_cause = take();
    expected_irq = take();
    expected_enable = take();
  endtask

  task automatic run_step();
    bit random_done = 1;
    int line_words;
    int line_clocks;
    load_step();
    frame_pix = -1;
    if (verbose) $display("step %0d at %0.1f ns: %0d x %0d, action %0d", step_index, $realtime, frame_width, frame_height, action);

    if (step_flags & TE_PULSE) begin
      te_in = 1;
      repeat (2) pix_idle();
      te_in = 0;
    end
    if (action == TE_SET) te_in = params[0][0];
    // CORE_RESET_IDLE may toggle te_in params[0] times, every params[1] pix_clk cycles, and once more as
    // core_rst_n rises (params[2]). Both pins then pass their synchronisers together, so that last edge is
    // detected in the first cycle out of reset.
    if (action == CORE_RESET_IDLE) begin
      assert_resets(2);
      core_junk = 1;
      inject_index = 0;
      inject_count = injects.size();
      te_toggle_at_release = params[2][0];
      repeat (params[0]) begin
        repeat (params[1]) pix_idle();
        if (core_rst_n) fail("te_in toggles past the end of the core reset");
        te_in = ~te_in;
      end
      while (inject_index < inject_count) pix_idle();
    end
    if (action == GRANT) begin
      if (!hold_active) fail("no word is held for the grant");
      hold_active = 0;
      meet_grant = params[0];
    end
    if (action == DSI_RESET_IDLE) begin
      assert_resets(4);
      while (!dsi_rst_n) pix_idle();
    end

    if (!(step_flags & START_NOW)) repeat (frame_vblank) pix_idle();
    if (action == TE_DECODE) te_decode();
    else foreach (configs[index]) pix_config(configs[index]);
    enable_known = expected_enable;
    if (!(step_flags & START_NOW)) repeat (frame_gap) pix_idle();

    if (step_flags & FRAME) begin
      monitor_width = frame_width;
      monitor_height = frame_height;
      loose_active = (step_flags & LOOSE) != 0;
      if (action == HOLD || action == DSI_CUT || action == CORE_RESET_BURST) begin
        trigger_kind = action;
        trigger_row = params[0];
        trigger_count = params[1];
        trigger_ready_low = params[2];
        if (action == HOLD) begin
          hold_release_step = step_index + params[2];
          hold_release_pix = params[3];
        end
        trigger_armed = 1;
        trigger_time = 1.0e12;
      end

      if (action == REPORT_MEET && params[3] != 0) begin
        trigger_kind = HOLD;
        trigger_row = params[2];
        trigger_count = params[3];
        hold_release_step = step_index + 1000;
        hold_release_pix = 0;
        trigger_armed = 1;
        trigger_time = 1.0e12;
      end

      // a window meeting holds Q's own burst, two rows ahead of R
      if (action == MEET && (params[1] == MEET_WINDOW || params[1] == MEET_WINDOW_AHEAD)) begin
        trigger_kind = HOLD;
        trigger_row = -2;
        for (int y = 31; y >= 0; y--) if (params[0][y]) trigger_row = y / 4 - 2;
        trigger_count = params[3];
        hold_release_step = step_index + 1000;
        hold_release_pix = 0;
        trigger_armed = 1;
        trigger_time = 1.0e12;
      end
      if (action == RANDOM_RESET) begin
        random_done = 0;
        fork
          begin
            random_resets(params[0], params[1], params[2]);
            random_done = 1;
          end
        join_none
      end
      // The clock generator takes the new period at its next half period. At the slow period the core cannot keep a
      // burst at the full link rate, so the frame must hold one band, which completes only on its last word.
      if (action == SLOW_CORE) begin
        if (frame_height != 4) fail("a frame with core_clk slowed must hold one band");
        set_core_period(real'(params[0]) / 1000.0);
      end
      frame_pix = 0;
      begin : frame_lines
        for (int y = 0; y < frame_height; y++) begin
          line_words = frame_width / 4;
          line_clocks = frame_line;
          if (action == LONG_LINES) line_words += params[0];

          // short lines: every line of the band, or those in the mask, optionally with fewer clocks
          if (action == SHORT_LINES && y / 4 == params[0] && (params[2] == 0 || params[2][y % 4])) begin
            line_words = params[1];
            if (params[3] != 0) line_clocks = params[3];
          end

          for (int w = 0; w < line_clocks; w++) begin
            if (action == PIXEL_RESET && y == params[0] && w == params[1]) begin
              pixel_reset_here();
              disable frame_lines;
            end
            if (action == ABANDON && y == params[0] && w == params[1]) disable frame_lines;
            if (trigger_armed && trigger_time > $realtime && y == 4 * trigger_row && w == 0) trigger_time = $realtime;
            if (action == MEET && params[0][y] && w == 0) meet_plan();
            if (action == REPORT_MEET && y == 4 * params[0] + 3 && w == 0) report_plan();
            // R's third word fills its first band word, which drops Q. Ending the frame there leaves R incomplete,
            // so that only the drop report clears Q's row.
            if (action == MEET && params[0][y] && w == 3 && params[1] != MEET_BUILD) disable frame_lines;
            if (w < frame_width / 4 && w < line_words) begin
              logic [95:0] data;
              for (int pixel = 0; pixel < 4; pixel++) data[24 * pixel +: 24] = pixel_value(4 * w + pixel, y);
              pix_cycle(1, data, y == 0 && w == 0, w == line_words - 1, 0);
            end else if (w < line_words) begin
              pix_cycle(1, junk_value(y, w), 0, w == line_words - 1, 0);
            end else begin
              bit sent = 0;
              foreach (midframe_lines[index])
                if (midframe_lines[index] == y && w == frame_width / 4 + 1) begin
                  pix_config(midframe_words[index]);
                  sent = 1;
                end
              if (!sent) pix_idle();
            end
          end
        end
      end
      // restored before the frame's last word is taken
      if (action == SLOW_CORE) begin
        set_core_period(rated_core_period);
        $display("step %0d: core_clk at %0.3f ns for the frame's pixel words, %0.3f ns again from %0.3f ns", step_index,
                 real'(params[0]) / 1000.0, rated_core_period, $realtime);
      end
    end

    while (!random_done) pix_idle();
    if (step_flags & WAIT) begin
      drain_wait();
      if (trigger_armed) fail($sformatf("the burst of band %0d never reached word %0d", trigger_row, trigger_count));
      trigger_armed = 0;
      loose_active = 0;
      if (step_flags & CHECKPOINT) check_panel();
      if (step_flags & CHECK_IRQ) begin
        if (irq_cause !== expected_cause[3:0]) fail($sformatf("irq_cause %04b, expected %04b", irq_cause, expected_cause[3:0]));
        if (irq !== expected_irq[0]) fail($sformatf("irq %0d, expected %0d", irq, expected_irq[0]));
      end
      if (action == TE_DECODE) te_decode_check();
    end
  endtask

  // main
  initial begin : main
    string path;
    int watchdog_us;
    logic [31:0] magic;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    rated_core_period = core_period;
    verbose = $test$plusargs("verbose");
    ready_random = 32'h9E3779B9 ^ seed;
    event_random = 32'h7F4A7C15 ^ (seed * 32'h2545F491);
    void'(next_random(ready_random));
    void'(next_random(event_random));
    core_phase = real'(next_random(event_random) % 900) / 1000.0 * core_period / 0.9;
    pix_phase = real'(next_random(event_random) % 13468) / 1000.0;
    dsi_phase = real'(next_random(event_random) % 8000) / 1000.0;
    for (int index = 0; index < PANEL_LINES * PANEL_STRIDE; index++) panel[index] = 0;

    path = {case_folder, "/", test_name, ".hex"};
    case_mem[0] = 0;
    $readmemh(path, case_mem);
    magic = take();
    if (magic != 32'h42524743 || take() != 1) begin
      $display("BENCH FAIL: %s is not a case file", path);
      $finish;
      wait (1'b0);
    end
    step_count = take();
    watchdog_us = take();
    te_in = take();
    options = take();
    $display("brg_tb: test %s, seed %0d, %0d steps, core_clk %0.3f ns, phases %0.3f %0.3f %0.3f ns", test_name, seed,
             step_count, core_period, core_phase, pix_phase, dsi_phase);

    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        $display("BENCH FAIL: watchdog after %0d us", watchdog_us);
        $finish;
      end
    join_none

    clocks_go = 1;
    while (!(core_rst_n && pix_rst_n && dsi_rst_n)) pix_idle();
    monitor_on = 1;
    repeat (16) pix_idle();

    for (int index = 0; index < step_count; index++) run_step();
    if (take() != 32'h454E4400) fail("case file does not end after its steps");
    meet_summary();

    if (expectations.size() > 0) fail($sformatf("%0d expected bursts never came, first for band %0d of step %0d",
                                                 expectations.size(), expectations[0].band, expectations[0].step));
    if (in_burst) fail("a burst is still open at the end");
    if (options & DRAIN_FIGURE) begin
      $display("FIGURE drain_cycles %0d", drain_cycles);
      if (full_bands == 0) fail("no fully dirty full-width band was measured");
      if (drain_cycles > DRAIN_LIMIT) fail($sformatf("drain of a fully dirty band took %0d core_clk cycles, limit %0d", drain_cycles, DRAIN_LIMIT));
    end
    $display("brg_tb: %0d bursts, %0d words, %0d errors, %0.1f us", bursts_seen, words_seen, errors, $realtime / 1000.0);
    if (errors) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
