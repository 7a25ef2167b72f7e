r03: core clock tree and hold repair at CTS
============================================

The trial tree (r02) clocked core_clk at 368 to 520 ps at SS, with 152 ps of
skew, against the 350 ps and 80 ps of the plan. Reading the tree by branch
showed where that came from. TritonCTS treats clock gates like macros, so
the 119 core gates and the 10 SRAM and register-file clock pins on
core_clock shared one macro tree. On that tree the gates' clock pins spread
from 250 to 440 ps, because the builder offsets each gate by what it
estimates its subtree will take. The RTL's ICGx1 (RVT) then added 80 to
120 ps even on eight flops, and the SRAMs landed anywhere from 424 to
506 ps, wherever their cluster of the macro tree happened to end. On top of
that came 95 delay buffers padding the register tree.

What we changed, all in the CTS hooks:

- ``flow/cts_pre.tcl`` swaps every ICGx1 for an SLVT gate sized by fanout
  (ICGx2 up to 16, x3 up to 64, x4 up to 160, x5 above), takes the 12 macro
  clock pins off their nets before the tree is built, and passes
  ``-apply_ndr none``. The obsolete ``-balance_levels`` is gone.
- ``flow/cts_post.tcl`` gives each macro clock pin its own BUFx4 leaf on the
  ungated tree of its domain. It picks the net whose arrival plus the
  buffer comes closest to the median arrival of the macro's channel
  registers (the flops one inverter from its inputs), then corrects once
  with the buffer's measured delay. After setup repair it runs hold repair
  with the HB*xp67 cells freed, and then puts the core trunk (44 nets above
  the leaves) under a ``clock_trunk`` rule of double width and spacing on
  M6 and M7.
- ``flow/config.mk``: ``BRG_REPAIR_HOLD = 1``.

The macro pins now sit on their channel registers' leaves, mostly within
10 ps::

  u_band_buffer.u_band0_bank0.u_ram/clk on delaynet_31_core_clk: 403.3 ps, channel registers 406.2 ps
  u_sigstore.u_sig_bank0.u_ram/clk on clknet_leaf_3_core_clock: 401.9 ps, channel registers 406.9 ps
  u_ingress.u_fifo_ram0.u_ram/rclk on clknet_3_2_0_core_clock_regs: 475.7 ps, channel registers 438.7 ps

  corner   clock      sinks    min ps    max ps   skew ps   SRAM ps  verdict
  fast     core_clk    9833     212.4     307.8      95.4   239-300  over
  slow     core_clk    9833     344.1     475.7     131.7   395-476  over
  slow     pix_clk      147     174.6     186.4      11.9   186-186  ok
  slow     dsi_clk      100     230.4     244.0      13.5         -  ok

  [INFO RSZ-0046] Found 9468 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 8197 hold buffers.
  hold_area_pct 11.39 (limit 10.0)

.. list-table::
   :header-rows: 1

   * - at CTS
     - trial tree (r02)
     - this run
   * - core_clk at SS, min-max / skew (ps)
     - 368-520 / 152
     - 344-476 / 132
   * - core_clk at FF, min-max / skew (ps)
     - 223-335 / 112
     - 212-308 / 95
   * - SRAM clock pins at SS (ps)
     - 424-506
     - 395-476
   * - pix_clk, dsi_clk at SS, max / skew (ps)
     - 221 / 18, 257 / 6
     - 186 / 12, 244 / 14
   * - delay buffers from the tree builder
     - 95
     - 49
   * - hold WNS at FF: core, pix, dsi (ns)
     - -0.075, -0.029, -0.049 (not repaired)
     - +0.014, +0.013, +0.015
   * - hold cells / area (um2, % of cell area)
     - 0
     - 8,197 / 837, 11.4% (FAIL, limit 10%)
   * - setup WNS at SS (ns)
     - +0.013
     - +0.105
   * - SLVT share
     - 9.7%
     - 8.1% (3,700 of 45,689)

The worst setup endpoint is still the clock-gating check on
``u_band_buffer.u_band0_bank2.u_write_data_gate``, now at +105 ps. Hold
repair finished without RSZ-0060, but the tree is still over budget and the
hold cells are over theirs. Of the 8,197 delay cells, 6,533 drive
scan SI pins: neighbours on a chain sit on different gate branches, and
the gated flops still span 344 to 474 ps at SS because the macro tree
spreads the gates' clock pins over 242 to 391 ps. Another 773 sit directly
on SRAM data inputs, which want 50 ps of hold at every corner. The next
step is the gates' level of the tree: our own trunk to the 119 gates and
the ungated leaves, built with ``-clk_nets`` below it, so that the builder
no longer offsets the gates.

Open or unchecked:

- The core tree is over both limits (476 ps, 132 ps at SS).
- One pin, u_fifo_ram0 rclk, sits 37 ps after its channel registers and is
  the core tree's latest sink. A run that weighted distance at 1 ps per um
  instead of 0.3 left it on the same net and put u_band1_bank0 23 ps ahead
  of its registers, so we stopped it during hold repair and kept 0.3.
- We did not measure the tree stage by stage against the budget (mux 40,
  trunk 150, gate 40, leaves 70).
- The trunk rule only sets width and spacing. Which layers the trunk takes
  is still up to global routing within M5 to M7. Nothing was routed.
- Hold was repaired with both corners loaded and the flow SDC only; neither
  the shift nor the capture mode was timed, and sign-off was not run.
- ``make cts`` itself was not run to the end. ``constraints/brg_func.sdc``
  changed during the run, so its digest no longer matches the placed
  database, and ``make cts`` would start again from synthesis. We ran the
  stage's recipe (``do-cts``) on the existing ``3_place.odb`` instead. The
  next ``make cts`` will rebuild synthesis and placement first.
