r06 and r07: hold cells at the clock tree
=========================================

r03 left 8,197 hold cells (11.4% of cell area) after the tree, and 6,533 of
them drove scan inputs. We read that as chain neighbours sitting on
different gate branches, so r06 (commit 8df7ef2) changed the stitching: the
flops behind one clock gate now stay together on a chain, in a serpentine of
their own, placed at their centre in the domain's serpentine. Both runs went
from synthesis through the tree on 8 threads, with the RTL of commit
86d96b1; neither was routed.

The new order helped less than expected::

  r06  [INFO RSZ-0046] Found 7506 endpoints with hold violations.
       [INFO RSZ-0032] Inserted 7108 hold buffers.
       hold_area_pct 10.02 (limit 10.0)

Reading the repaired paths showed why. Two neighbours behind the same gate,
``write_data_q[186]`` and ``write_data_q[137]`` of band 0 bank 1, were
clocked 34 ps apart at FF, and the path without its delay cell had +8.7 ps
of slack::

  hold6030/Y (HB4xp67_ASAP7_75t_R)   48.5   309.9
  library hold time                   5.0   252.5
  slack (MET)                                57.5

The repair margin was 15 ps, so every such path took a whole HB4 cell
(48 ps at FF). Before repair, 7,506 endpoints missed by 6.8 ps on average
(TNS -50,927 ps). r07 (commit a862612) lowered the tree stage's margin to
5 ps and leaves the rest to the ECO after routing, which repairs on
extracted wires.

.. list-table::
   :header-rows: 1

   * - at the tree, SS unless stated
     - r03
     - r06
     - r07
   * - hold endpoints before repair
     - 9,468
     - 7,506
     - 2,089
   * - hold cells / share of cell area
     - 8,197 / 11.4%
     - 7,108 / 10.02%
     - 2,916 / 4.37%
   * - hold cells on scan inputs
     - 6,533
     - 5,291
     - not counted
   * - core_clk insertion, skew (ps)
     - 344-476, 132
     - 369-478, 108
     - 369-478, 108
   * - setup WNS (ps)
     - +105
     - no violation
     - no violation

Open: the core tree was still over both budgets. r07's route was stopped
after global routing (0 overflow, 483,702 um) when r08 changed the tree.
