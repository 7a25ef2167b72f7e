// Interrupt causes, their enables and the TE edge detector
module brg_status (
  input  wire       core_clk,
  input  wire       core_rst,
  input  wire       te_in,
  input  wire       drop_event,
  input  wire       cfg_reject,
  input  wire       cfg_enable_write,
  input  wire [3:0] cfg_enable,
  input  wire [3:0] cfg_clear,
  input  wire       cfg_te_write,
  input  wire       cfg_te_polarity,
  input  wire       cfg_te_both,
  input  wire       fifo_overflow,
  output reg        irq,
  output reg  [3:0] irq_cause
);

  reg        te_level_q;
  reg        te_polarity_q;
  reg        te_both_q;
  reg  [3:0] irq_enable_q;

  wire       te_core;
  wire [3:0] cause_event;

  brg_sync u_te_sync (
    .clk (core_clk),
    .d   (te_in),
    .q   (te_core)
  );

  // The level register follows the input through reset, so a TE that is
  // already high when reset ends is not taken as an edge.
  always @(posedge core_clk) begin
    te_level_q <= te_core;
  end

  // Every edge with te_both set, else the rising edge, or the falling edge
  // with the polarity set
  assign cause_event[0] = te_both_q ? te_level_q ^ te_core :
                          te_polarity_q ? te_level_q & ~te_core : te_core & ~te_level_q;
  assign cause_event[1] = drop_event;
  assign cause_event[2] = cfg_reject;
  assign cause_event[3] = fifo_overflow;

  always @(posedge core_clk) begin
    if (core_rst) begin
      irq_cause <= 4'd0;
      irq_enable_q <= 4'd0;
      te_polarity_q <= 1'b0;
      te_both_q <= 1'b0;
      irq <= 1'b0;
    end else begin
      irq_cause <= cause_event | (irq_cause & ~cfg_clear);
      if (cfg_enable_write) begin
        irq_enable_q <= cfg_enable;
      end
      if (cfg_te_write) begin
        te_polarity_q <= cfg_te_polarity;
        te_both_q <= cfg_te_both;
      end
      irq <= |(irq_cause & irq_enable_q);
    end
  end

endmodule
