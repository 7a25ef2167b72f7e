r09: clean run with the new tree and ECO
========================================

r09 is ``make signoff FLOW_CORES=8`` at commit ab5d91c, in a fresh clone
whose ``build/`` pointed to an empty folder. It carries the tree of the r09
trials (``runs/r09_tree_trials.rst``), the scan stitch of commit 053d528,
the slew and capacitance margins and the reworked ECO stage.

Flow
----

Synthesis, floorplan and placement took 12 minutes, the tree stage 7, global
route 10 (no overflow, 497,746 um) and detailed route 47 with no violation
left. At the tree stage the core tree read 344.9-397.1 ps at SS on
estimates, with 301 delay-chain buffers and 81 clock-gate clones; the final
report of the routed database, before the ECO, read:

.. list-table::
   :header-rows: 1

   * - routed, before the ECO (``make clock-report`` script)
     - SS
     - TT
   * - core_clk first-last / skew (ps)
     - 295.6-367.5 / 71.8
     - 228.8-284.3 / 55.5
   * - pix_clk
     - 140.4-166.9 / 26.5
     - 107.2-128.3 / 21.1
   * - dsi_clk
     - 141.0-170.3 / 29.3
     - 107.5-130.8 / 23.4
   * - worst clock-pin slew
     - 57.1
     - 39.9

Skew and clock-pin slew are now within their limits; the insertion delay is
17.5 ps over at SS. The latest sinks (``u_formatter.word_q``) sit behind
three delay-chain buffers, because the undelayed trunk came out faster on
the routed wires than on the estimates while the chains did not.

ECO
---

The first round found, on the extracted wires, setup at +102.3 ps and hold
at -9.5 ps::

  func:  [INFO RSZ-0034] Found 231 slew violations.      (20% margin)
         [INFO RSZ-0038] Inserted 287 buffers in 231 nets.
         [INFO RSZ-0046] Found 589 endpoints with hold violations.
         [INFO RSZ-0032] Inserted 581 hold buffers.
  scan:  [INFO RSZ-0046] Found 15 endpoints with hold violations.
         [INFO RSZ-0032] Inserted 10 hold buffers.

After the new route (57 minutes, no violation) the stage's own electrical
check failed::

  corner SS: slew violations 57, capacitance 0, fanout 0, unrouted nets 0
  ELECTRICAL FAIL (SS)

Most of the 57 are QN outputs and SI inputs of band-buffer read registers,
which the tree stage had moved into the channel at their SRAM pins, and D
inputs of write registers, whose nets now run 70 um to the formatter. The
stage then ran its second repair on that extraction and routed again::

  func:  [INFO RSZ-0034] Found 116 slew violations.
         [INFO RSZ-0038] Inserted 130 buffers in 116 nets.
         [INFO RSZ-0046] Found 70 endpoints with hold violations.
         [INFO RSZ-0032] Inserted 68 hold buffers.

The second route again ended with no router violation, and the check failed
again::

  corner SS: slew violations 36, capacitance 0, fanout 0, unrouted nets 0
  ELECTRICAL FAIL (SS)

The stage stopped there, as it is written to, and so did ``make signoff``.
The 36 are the same kind of pin (read-register QN and SI, write-register D,
a few gate inputs on the same nets, worst ``_30585_/B1`` at 455.7 ps). Each
repair buffers the nets on the extraction in hand with a 20% margin, and the
next global and detailed route of the whole design lengthens a different
set of them in the crowded channels. The ECO cannot converge while it
routes every net again; an ECO route that keeps the untouched wires is the
fix, and both tries of it on this machine failed (``flow/eco.tcl``).

Sign-off on the stopped stage's database
----------------------------------------

``signoff run signoff/brg.toml -j 10 --record`` and ``make -k own-checks``
were then run by hand in the same clone on that database (renamed back
from ``6_final_failed.odb``).

::

  SIGNOFF FAIL brg (not signed off): 24 passed; failed: crossings, clocks;
  open: electrical

Crossings and clocks failed only on their pending rows, which named r08's
misses: ``nothing fails under the pending row brg:crossings: remove the
row``, and the same for clocks. Both checks pass on r09, so the stitch fix of
commit 053d528 holds and the clock pins' slew is 40.0 ps at TT. The rows
were removed after the run. Electrical stays open with 36 pins at SS, 2 at
TT and none at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - setup WNS at SS (func)
     - +70 ps
     - +99.2 ps
   * - hold WNS at SS, TT, FF
     - +30.7, +15.4, +3.9 ps
     - +27.7, +12.8, +4.6 ps
   * - slew over the limit at SS, TT, FF
     - 115, 24, 6 pins
     - 36, 2, 0 pins
   * - core_clk insertion at SS, final layout
     - 309.3-418.6 ps (skew 109.2)
     - 310.4-384.3 ps (skew 73.9)
   * - worst clock-pin slew at TT
     - 75.3 ps
     - 40.0 ps
   * - crossings
     - fail
     - pass
   * - hold cells / SLVT share
     - 4.30% / 8.95%
     - 4.81% / 10.15%
   * - IR drop
     - 2.21%
     - 2.23%
   * - cells / cell area (um2)
     - 40,688 / 6,815
     - 42,386 / 7,053
   * - power
     - 69.4 mW
     - 70.7 mW

Own checks on the same database: latency (16 cycles), hold-cell area
(4.81%: 3.32% band buses, 0.15% ingress FIFO, 0.82% scan-in, 0.51% other),
SLVT share, four-state reset, scan shift (8 chains), first-stage scan
enable (38 first stages) and scan-mode timing (hold +27.7, +12.8 and +4.6 ps)
pass. The clock-tree report fails at SS only, on core_clk's 384.3 ps; its
skew and its TT and FF figures are within their limits.

Not run: ``make signoff`` to its end (it stopped at the ECO), and the ECO's
electrical check at TT and FF (it stops at the first failing corner; the
sign-off run gives 2 pins at TT and none at FF).
