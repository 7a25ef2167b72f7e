r02: first placement and trial clock tree
=========================================

The full RTL (commit 56a5ee8's function, 10,066 flops after the fixes of
that commit) went through synthesis, the scan swap, our floorplan, global
and detailed placement and a trial clock tree in ``build/flow`` on 8 threads.
``make ci-place`` took 10 min 27 s from an empty folder.

Floorplan and placement
-----------------------

The floorplan script sized the core from the scan netlist, and the macro
row came out with 17.3 um channels::

   [INFO FLW-0812] Macros 22812 um2, scan netlist cells 5971 um2 (x 1.15), taps about 159 um2.
   [INFO FLW-0813] Die 341.280 x 170.640 um, core 336.960 x 166.320 um, planned utilisation 53.2%.
   [INFO FLW-0832] Macro row: channels 17.308 um, east gap 0.014 um.
   [INFO FLW-0844] Stitched 10066 scan flops into 8 chains with 2 lockup latches.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - after the trial tree
   * - standard cells
     - 35,129 (6,101 um2)
     - 37,541 (6,526 um2)
   * - utilisation (measured)
     - 51.9%
     -
   * - core_clk setup WNS at SS
     - +180 ps (ideal clocks)
     - +13 ps (propagated)
   * - hold WNS at FF (core, pix, dsi)
     - -15, -14, -51 ps
     - -75, -29, -49 ps (not repaired)
   * - SLVT share
     - 4.2%
     - 9.7%

Trial clock tree
----------------

The core tree missed its budget at both corners; the pixel and DSI trees are
well inside it.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - sinks
     - insertion (ps)
     - skew (ps)
     - SRAM pins (ps)
   * - SS
     - core_clk
     - 9,833
     - 368 to 520
     - 152
     - 424 to 506
   * - FF
     - core_clk
     - 9,833
     - 223 to 335
     - 112
     - 266 to 313
   * - SS
     - pix_clk
     - 147
     - 202 to 221
     - 18
     - 207 to 211
   * - SS
     - dsi_clk
     - 100
     - 251 to 257
     - 6
     -

The tree builder hangs the 121 clock gates and the SRAM clock pins on one
macro tree and pads the ungated branches with about 95 delay buffers. On a
sample path at SS the port costs 45 ps and the clock mux 54 ps, above the
plan's 40 ps. With the skew this large, hold repair at the tree stage stopped
at 8,571 buffers (RSZ-0060), so it is off in this run and hold is open. The
fix is the plan's own structure: the SRAM clock pins on leaf buffers of the
register tree, clock gates sized for their fanout, and the trunk on M6 and M7.

Worst setup paths
-----------------

After placement the worst path is ``u_sigstore.count_q[0]`` selecting a
32-bit lane of the hold registers into the signature macros' write data,
through a buffer tree of 10, 27, 61 and 35 loads. After the tree it is the
clock-gating check from ``u_pack.write_valid`` to the write-data gate of
``u_band0_bank2``, with 13 ps left, because the gate is clocked about 215 ps
before the launching flop and the enable crosses the macro row. A one-hot
lane select and a bank-local registered write enable would remove both; they
were not made in this run.
