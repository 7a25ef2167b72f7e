// Two ping-pong band buffers of three 256 x 256 banks each.
// Word w of line l of a band is in bank w mod 3 of its buffer at address
// 60 l + w / 3. Writes come from the packer with bank and address already
// worked out and always go first; a formatter read is registered with its bank
// and address, and waits a cycle when a write takes the same bank. The word
// returns four cycles after the request is taken.
module brg_band_buffer (
  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         scan_en,

  input  wire         write_valid,
  input  wire         write_buffer,
  input  wire [1:0]   write_bank,
  input  wire [7:0]   write_address,
  input  wire [255:0] write_data,

  input  wire         read_valid,
  input  wire         read_buffer,
  input  wire [1:0]   read_line,
  input  wire [7:0]   read_word,
  output wire         read_ready,
  output reg          read_data_valid,
  output wire [255:0] read_data
);

  reg          request_valid_q;
  reg          request_buffer_q;
  reg  [1:0]   request_bank_q;
  reg  [7:0]   request_address_q;
  reg  [5:0]   select_1_q;
  reg  [5:0]   select_2_q;
  reg  [5:0]   select_3_q;

  wire         request_clk;
  wire [5:0]   write_hit;
  wire [5:0]   read_hit;
  wire         request_issue;
  wire [255:0] bank_data [0:5];

  // Bank and address of a read. With w = 16 h + low, w / 3 is
  // 5 h + h / 3 + (h mod 3 + low) / 3, and w mod 3 is (h mod 3 + low) mod 3,
  // so only a 4-bit and a 5-bit division by 3 are needed.
  reg  [7:0]   line_base;
  wire [3:0]   word_high = read_word[7:4];
  wire [3:0]   word_low = read_word[3:0];
  wire [3:0]   high_third = word_high / 4'd3;
  wire [3:0]   high_rest = word_high % 4'd3;
  wire [4:0]   rest_sum = {1'b0, high_rest} + {1'b0, word_low};
  wire [4:0]   rest_third = rest_sum / 5'd3;
  wire [7:0]   word_base = line_base + ({2'd0, word_high, 2'd0} + {4'd0, word_high}) + {4'd0, high_third};
  // A remainder of a division by 3 fits in two bits
  /* verilator lint_off UNUSEDSIGNAL */
  wire [4:0]   word_bank = rest_sum % 5'd3;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(*) begin
    case (read_line)
      2'd0:    line_base = 8'd0;
      2'd1:    line_base = 8'd60;
      2'd2:    line_base = 8'd120;
      default: line_base = 8'd180;
    endcase
  end

  assign read_ready = ~request_valid_q;

  // Read request
  brg_clock_gate u_request_gate (
    .clk       (core_clk),
    .enable    (read_valid & read_ready),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always @(posedge request_clk) begin
    request_buffer_q <= read_buffer;
    request_bank_q <= word_bank[1:0];
    request_address_q <= word_base + {3'd0, rest_third};
  end

  // A write to the same bank goes first
  assign request_issue = request_valid_q & ~(write_valid & (write_buffer == request_buffer_q) & (write_bank == request_bank_q));

  always @(posedge core_clk) begin
    if (core_rst) begin
      request_valid_q <= 1'b0;
      select_1_q <= 6'd0;
      select_2_q <= 6'd0;
      select_3_q <= 6'd0;
      read_data_valid <= 1'b0;
    end else begin
      if (read_valid & read_ready) begin
        request_valid_q <= 1'b1;
      end else if (request_issue) begin
        request_valid_q <= 1'b0;
      end
      select_1_q <= read_hit;
      select_2_q <= select_1_q;
      select_3_q <= select_2_q;
      read_data_valid <= |select_2_q;
    end
  end

  // Banks, index 3 n + k for band n bank k
  assign write_hit[0] = write_valid & (write_buffer == 1'b0) & (write_bank == 2'd0);
  assign write_hit[1] = write_valid & (write_buffer == 1'b0) & (write_bank == 2'd1);
  assign write_hit[2] = write_valid & (write_buffer == 1'b0) & (write_bank == 2'd2);
  assign write_hit[3] = write_valid & (write_buffer == 1'b1) & (write_bank == 2'd0);
  assign write_hit[4] = write_valid & (write_buffer == 1'b1) & (write_bank == 2'd1);
  assign write_hit[5] = write_valid & (write_buffer == 1'b1) & (write_bank == 2'd2);

  assign read_hit[0] = request_issue & (request_buffer_q == 1'b0) & (request_bank_q == 2'd0);
  assign read_hit[1] = request_issue & (request_buffer_q == 1'b0) & (request_bank_q == 2'd1);
  assign read_hit[2] = request_issue & (request_buffer_q == 1'b0) & (request_bank_q == 2'd2);
  assign read_hit[3] = request_issue & (request_buffer_q == 1'b1) & (request_bank_q == 2'd0);
  assign read_hit[4] = request_issue & (request_buffer_q == 1'b1) & (request_bank_q == 2'd1);
  assign read_hit[5] = request_issue & (request_buffer_q == 1'b1) & (request_bank_q == 2'd2);

  brg_band_ram u_band0_bank0 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .access     (write_hit[0] | read_hit[0]),
    .write      (write_hit[0]),
    .address    (write_hit[0] ? write_address : request_address_q),
    .write_data (write_data),
    .read_data  (bank_data[0])
  );

  brg_band_ram u_band0_bank1 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .access     (write_hit[1] | read_hit[1]),
    .write      (write_hit[1]),
    .address    (write_hit[1] ? write_address : request_address_q),
    .write_data (write_data),
    .read_data  (bank_data[1])
  );

  brg_band_ram u_band0_bank2 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .access     (write_hit[2] | read_hit[2]),
    .write      (write_hit[2]),
    .address    (write_hit[2] ? write_address : request_address_q),
    .write_data (write_data),
    .read_data  (bank_data[2])
  );

  brg_band_ram u_band1_bank0 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .access     (write_hit[3] | read_hit[3]),
    .write      (write_hit[3]),
    .address    (write_hit[3] ? write_address : request_address_q),
    .write_data (write_data),
    .read_data  (bank_data[3])
  );

  brg_band_ram u_band1_bank1 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .access     (write_hit[4] | read_hit[4]),
    .write      (write_hit[4]),
    .address    (write_hit[4] ? write_address : request_address_q),
    .write_data (write_data),
    .read_data  (bank_data[4])
  );

  brg_band_ram u_band1_bank2 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .access     (write_hit[5] | read_hit[5]),
    .write      (write_hit[5]),
    .address    (write_hit[5] ? write_address : request_address_q),
    .write_data (write_data),
    .read_data  (bank_data[5])
  );

  // Returned word, from the bank that was read
  assign read_data = ({256{select_3_q[0]}} & bank_data[0])
                   | ({256{select_3_q[1]}} & bank_data[1])
                   | ({256{select_3_q[2]}} & bank_data[2])
                   | ({256{select_3_q[3]}} & bank_data[3])
                   | ({256{select_3_q[4]}} & bank_data[4])
                   | ({256{select_3_q[5]}} & bank_data[5]);

endmodule
