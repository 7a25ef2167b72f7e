r08: clock entry, grid halo and the timing ECO
==============================================

r08 is the flow of commit f101267 from synthesis to GDS in ``build/flow`` on
8 threads, with the RTL of commit 56a5ee8, followed by the ECO stage of
commit 4690f77. It carries the fixes that r05's sign-off run and the r07
tree called for.

Clock tree
----------

Reading r07's latest core_clk sink stage by stage showed 108 ps spent
before the tree started::

  core_clk (in)                        45.1    slew 90.6 at the mux
  u_core_clock_mux.u_mux/Y (AO22x2_R)  62.5   107.6
  clkbuf_0_core_clock/Y                       142.0

The tree builder puts each clock mux at the root of its tree, in the middle
of the die, so the port drove 83 um of wire through the board's BUFx4.
``flow/cts_pre.tcl`` now puts a BUFx12 beside each clock port and swaps the
muxes to SLVT. A trial of that tree alone (4 threads) gave 340-449 ps; the
full change gave, at the tree stage:

.. list-table::
   :header-rows: 1

   * - core_clk at the tree
     - r07
     - r08
   * - SS min-max / skew (ps)
     - 369-478 / 108
     - 349-422 / 74
   * - FF min-max / skew (ps)
     - 225-317 / 91
     - 220-287 / 67
   * - SRAM clock pins at SS (ps)
     - 369-450
     - 349-401
   * - hold cells at the tree
     - 2,916
     - 2,183

The worst sinks are now the read registers of band 1 bank 0, whose gate
drives 256 flops split between the channels west and east of the macro
pair (238 and 18 of them). The gate's subtree branches over the macros and
its buffers land in the channels, 70 um apart. Keeping each bank's read and
write registers in the channel that faces its pins is the next step; it
was not tried.

Grid and scan_mode
------------------

The macro grid's halo went from 1 um to 0.5 um, which puts the via stacks
back on the ground rail of the first row above the macros (checked in the
grid before the run). The flow's own drop estimate at the final report went
from 3.35% (VDD) and 5.24% (VSS) in r05 to 3.03% and 2.49%. A BUFx12 now
drives scan_mode from its port.

Route and ECO
-------------

Global route had no overflow (476,472 um), and detailed route ended with no
violation after 36 minutes. On the extracted wires the routed database had
+58.7 ps of setup slack and -6.95 ps of hold slack. The ECO stage then
repaired in two rounds and routed the result again::

  func:  [INFO RSZ-0034] Found 5 slew violations.
         [INFO RSZ-0046] Found 667 endpoints with hold violations.
         [INFO RSZ-0032] Inserted 678 hold buffers.
  scan:  worst slack min -65.15
         [INFO RSZ-0046] Found 13 endpoints with hold violations.
         [INFO RSZ-0032] Inserted 9 hold buffers.
         worst slack min 10.01

The hold margin in both rounds is 10 ps (``BRG_ECO_HOLD_MARGIN``). Before
the new route the trunk rule is set back to the minimum width, which r05's
DRC asked for.

Sign-off
--------

``signoff run signoff/brg.toml -j 12 --record`` ran whole on the ECO's
database and GDS in 24 minutes::

  SIGNOFF FAIL brg (not signed off): 25 passed; failed: crossings,
  electrical; open: clocks

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r08
   * - setup WNS at SS (func)
     - +62 ps
     - +70 ps
   * - hold WNS, worst corner and mode
     - -20.2 ps (shift, SS)
     - +3.9 ps (FF)
   * - slew over the limit at SS
     - 26 pins
     - 115 pins
   * - IR drop
     - 6.21% (VSS)
     - 2.21%
   * - DRC rules beyond stock blocks
     - M6.W.3, M7.W.3
     - none
   * - crossings
     - pass
     - fail (scan chains)
   * - cells / cell area (um2)
     - 45,689 / 7,351
     - 40,688 / 6,815

Slack, DRC, IR drop, routing, LVS, equivalence and gate-level simulation now
pass. Three items are open:

- crossings: ``u_ingress.u_read_pointer_sync.meta_q[4]`` is the last flop
  of a domain on chain 0, so the first stage also drives
  ``scan_lockup_0_1``. The stitch script keeps first stages off chain ends
  only, not off domain changes, and the gate-grouped order of r06 put one
  there. Chain 7 also ended on ``u_egress.done_toggle_q`` now, so the
  scan_out crossing entry named the wrong flop; the entry was corrected
  (commit 6fae3bb), and ``signoff run --only crossings`` on the same
  database then left only the lockup item.
- electrical: 115 pins at SS over 320 ps (worst ``place4222/A`` at
  622 ps) and ``wire8213/Y`` at 32.2 fF. The ECO fixed the five slew
  misses of r08's first route, and the route after the ECO lengthened
  other nets. A slew and capacitance margin at placement, and an ECO route
  that keeps the untouched wires, are the next fixes; neither was tried.
- clocks: one clock pin, ``u_band0_bank0.read_data[0]/CLK``, at 75.3 ps of
  slew at TT against 60 ps.

Our own checks on the same database: scan-mode timing passes at SS, TT and
FF (hold +30.7, +15.4 and +3.9 ps), scan shift passes on all eight chains,
hold cells are 4.30% of cell area, SLVT cells 8.95%, and the first-stage
scan-enable proof passes once the kit's HB delay buffers count as buffers
(hold repair had put them on scan_en). The clock-tree report fails on the
core tree's 422 ps at SS. That report ran on a tree rebuilt at 2 threads:
two makes started together left a partial stamp, so ``make clock-report``
rebuilt synthesis to the tree in ``build/flow``. Its figures agree with
r08's own tree log to 0.1 ps. The stamps now use one temporary file per
make.

After this run, ``flow/scan_stitch.tcl`` (commit 053d528) also keeps a
synchroniser's first stage off the end of a domain. Run at the floorplan
alone, it put ``u_ingress.u_read_pointer_sync.sync_q[4]`` before
``scan_lockup_0_1``. It has not been through a full run.
