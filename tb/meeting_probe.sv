// Report offsets and full burst lists inside the core, for the drop run's meeting steps (by hand, not in CI)
`timescale 1ns/1ps

module meeting_probe;

  localparam int WINDOW = 12;

  brg_tb bench ();

  longint cycle = 0;
  longint done_cycle = -1000;
  longint drop_cycle = -1000;
  bit drop_waiting = 0;
  longint complete_cycle [2] = '{-1000, -1000};
  longint report_cycle [2] = '{-1000, -1000};
  bit report_waiting [2] = '{0, 0};

  // Both strobes are read before the edge updates them, so each report counts at the edge after the one that
  // raised it, and the offset between them is exact.
  always @(posedge bench.core_clk) begin
    cycle++;
    if (bench.dut.u_window.burst_done) begin
      done_cycle = cycle;
      if (drop_waiting && cycle - drop_cycle <= WINDOW) begin
        $display("PROBE step %0d: done report %0d cycles after the drop report", bench.step_index, cycle - drop_cycle);
        drop_waiting = 0;
      end
    end
    if (bench.dut.u_window.band_result && !bench.dut.u_window.band_result_sent) begin
      drop_cycle = cycle;
      drop_waiting = 1;
      if (cycle - done_cycle <= WINDOW) begin
        $display("PROBE step %0d: done report %0d cycles after the drop report", bench.step_index, done_cycle - cycle);
        drop_waiting = 0;
      end
    end
    if (drop_waiting && cycle - drop_cycle > WINDOW) drop_waiting = 0;

    // an accepted done report against the judgement of the next band of its buffer
    if (bench.dut.u_sigstore.crc_done) begin
      int buffer = bench.dut.u_sigstore.band_buffer;
      complete_cycle[buffer] = cycle;
      if (report_waiting[buffer] && cycle - report_cycle[buffer] <= WINDOW) begin
        $display("PROBE step %0d: report in buffer %0d %0d cycles after the judgement", bench.step_index, buffer,
                 report_cycle[buffer] - cycle);
        report_waiting[buffer] = 0;
      end
    end
    if (bench.dut.u_sigstore.result_accept) begin
      int buffer = bench.dut.u_sigstore.band_result_buffer;
      report_cycle[buffer] = cycle;
      report_waiting[buffer] = 1;
      if (cycle - complete_cycle[buffer] <= WINDOW) begin
        $display("PROBE step %0d: report in buffer %0d %0d cycles after the judgement", bench.step_index, buffer,
                 cycle - complete_cycle[buffer]);
        report_waiting[buffer] = 0;
      end
    end
    for (int buffer = 0; buffer < 2; buffer++)
      if (report_waiting[buffer] && cycle - report_cycle[buffer] > WINDOW) report_waiting[buffer] = 0;
  end

  // full burst list
  always @(posedge bench.dut.u_window.list_count_q[2])
    $display("PROBE step %0d: four bursts waiting, head in entry %0d, head live %0d", bench.step_index,
             bench.dut.u_window.list_head_q, bench.dut.u_window.head_live);

endmodule
