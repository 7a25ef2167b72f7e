// One 256 x 256 macro with its input and read capture registers beside it.
// An access presented in one cycle is registered, the macro takes it on the
// next edge, and read data is in read_data two cycles after that edge.
module brg_band_ram (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         access,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire [255:0] write_data,
  output reg  [255:0] read_data
);

  reg          enable_q;
  reg          write_q;
  reg  [7:0]   address_q;
  reg  [255:0] write_data_q;
  reg          read_stage_q;

  wire [255:0] macro_data;
  wire         write_data_clk;
  wire         capture_clk;

  always @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      read_stage_q <= 1'b0;
    end else begin
      enable_q <= access;
      read_stage_q <= enable_q & ~write_q;
    end
    write_q <= write;
    address_q <= address;
  end

  brg_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (access & write),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always @(posedge write_data_clk) begin
    write_data_q <= write_data;
  end

  // The macro's clock is never gated; ce_in enables its access.
  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  brg_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_stage_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
