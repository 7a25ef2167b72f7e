// Reset synchroniser: asynchronous active-low pin to a synchronous active-high reset.
// Assertion is synchronised too, because the kit's scan flops have no asynchronous reset.
module brg_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_out
);

  reg meta_q;
  reg sync_q;

  always @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
  end

  assign rst_out = ~sync_q;

endmodule
