r05: first routed database and first whole sign-off run
=======================================================

We routed r03's clock-tree database (RTL of commit 86d96b1, flow scripts of
commit 7e9f85c, and ``SKIP_INCREMENTAL_REPAIR = 1`` from commit 1fa5095) on
10 threads in a snapshot folder, through fill, the final report and GDS. The
global route had no overflow, and the detailed route converged::

  M2  18.39%   M3  17.13%   M4  12.96%   M5  5.24%   M6  17.28%   M7  0.19%
  [INFO GRT-0018] Total wirelength: 503595 um
  [INFO DRT-0199]   Number of violations = 15341.     (first pass)
  [INFO DRT-0199]   Number of violations = 0.
  cpu time = 04:54:03, elapsed time = 00:32:06, peak = 13503 MB

A first pass took 13 minutes on 10 threads against 32 on 6 to 8 in r04,
and 12 GB of memory against 25. ``signoff run signoff/brg.toml`` then ran
whole on this database, with the current constraints, in 65 minutes on 4
cores::

  SIGNOFF FAIL brg (not signed off): 23 passed; failed: ir, drc, slack,
  clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - hold -2.9 ps at FF in func (2 endpoints), -20.2, -13.2 and -13.8 ps
       in shift at SS, TT and FF (6 endpoints); setup +62 ps at SS
     - The shift misses run from scan_in ports to the first flop of a
       chain behind a clock gate. The flow's constraints cut hold from the
       scan inputs, so nothing repaired them.
   * - electrical
     - 26 pins over the 320 ps slew limit at SS, worst
       ``u_band0_bank2.u_capture_gate.u_icg/ENA`` at 399 ps; at TT the
       scan_mode pins of the dsi clock mux at 328 ps
     - Long routed nets that the placement-time repair had estimated
       below the limit; scan_mode is held constant, so the flow put no
       buffer on its port.
   * - ir
     - VSS 6.21% (43.5 mV) at (160.8, 86.9); VDD within 3%
     - The macro grid's 1 um halo took the via stacks off the ground rail of
       the first row above the macro row, 0.78 um above the macros. Those
       cells were fed along 66 um of M1 and M2 rail between channels.
   * - drc
     - M6.W.3 (4) and M7.W.3 (6), beside 55,165 markers in 17 rules that
       stock blocks break too
     - The clock trunk's rule of double width is an even multiple of the
       minimum width, which the deck forbids for wrong-way segments.
   * - clocks
     - passed; only the pending row ``brg:clocks`` had nothing under it
     - The row was written for the tree budget, which this check does not
       judge.
   * - record
     - no row for brg in runs/signoff.csv
     - first whole run
   * - everything else
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, placement, macros, grid, routing, power, lvs,
       corners, parasitics, sdc, constrained, exceptions and goals passed
     -

Our scan-mode timing (``scripts/scan_free_timing.tcl``, scan_mode 1 and
scan_en free) on the same database and its SPEF failed at every corner on
the same paths, with hold at -20.2 ps (SS), -13.2 ps (TT) and -13.8 ps (FF)
and setup above +4.3 ns. It had never run before, because its library
count could not be met; that was fixed first (commit fb5c78a).

What followed, in r08: a grid halo of 0.5 um, a buffer on scan_mode, and a
timing ECO after routing with a repair round in scan mode. The trunk rule's
width is set back to the minimum before the ECO's new route.
