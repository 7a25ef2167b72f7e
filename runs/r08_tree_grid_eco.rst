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
