r24: the base rebuilt at the head, then make signoff with the metal-only change
===============================================================================

Run r24 checks the two halves of release 1.4's build. A fresh clone at
commit bd3a215, whose ``build/`` was a link to an empty folder, ran ``make
eco FLOW_CORES=8`` with the RTL read from a copy of rtl/ at
``build/base/rtl/`` (15:26 to 19:46 UTC, 4 h 20 min, beside other runs), as
release 1.4's Makefile now always does. The same clone was then brought to
commit ebf9ad5 and ran ``make signoff FLOW_CORES=8`` (19:48 to 20:53 UTC),
which found the base and the timing ECO up to date and ran ``make eco2``,
the sign-off with ``--record`` and every own check. One step was run by
hand in between: ``make eco2-synth``, which the signoff target did not yet
depend on (mended at commit 88697fa). It is not the release build, which
must be one command from an empty folder.

The rebuilt base is release 1.3's
---------------------------------

Synthesis of the copy gave release 1.3's netlist apart from the source
paths in its attributes. The final DEF of the base stages and of the
timing ECO are byte for byte those of run r23::

   base/6_final.def  d47b8e9ac425d754...  (r23 and r24)
   eco/6_final.def   1e1196f9e83557da...  (r23 and r24)

The ECO repeated r23's counts (1,116 then 1,148 nets in the fix round's
route pass after the same DRT-1231 stop) and ended with the core clock's
latest sink at 333.8 ps at SS. The databases themselves differ in their
digests, as every .odb does between runs.

The metal-only change
---------------------

``make eco2`` gave the same edit as the trial r24t (30 nets to route, the
stub of net4958 cut), 0 router violations, 19 kept clock nets put back,
slew, capacitance and fanout within their limits at SS, TT and FF, and the
core clock at 333.8 ps. Its final DEF equals r24t's (965c9e5df26833cd...),
although r24t routed with 6 threads and r24 with 8.

Sign-off and own checks
-----------------------

The sign-off command ended ``SIGNOFF PASS brg_eco2: 28 passed; not
applicable: lock, antenna, rebuilt, levels, faults, record`` (the clone has
no lock folder beside it, and ``--record`` writes the figures, which are now
in runs/signoff.csv). frozen passed all 15 items, the goals all 8 (0 cells
added, removed, moved or resized, and the nets rerouted within 40), equiv
decided every point, and rtl passed with the CRC points on random cycles as
in release 1.3. Every own check passed in the run::

   LATENCY PASS
   HOLD_AREA PASS          (hold_cells 4226; used_spares 11 area_um2 1.21)
   SLVT PASS               (slvt_cells 5305 of 43769)
   RESET_X PASS
   SCAN_SHIFT PASS: 8 chains return the pattern after their length, 1459 shift cycles
   FIRST_STAGE_SE PASS: 38 first stages
   SCAN_TIMING PASS (SS), (TT), (FF)
   CLOCK_REPORT PASS (SS), (TT), (FF)
   CHECK_SPARES PASS: 680 cells in 40 groups, 11 in use as te_both.patch has them

Chain 7 now holds 1,259 flops, with 1,259 inversions, so it returns the
complement of the pattern, as chains 0 to 2 do.

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (release 1.3)
     - r24 (eco2)
   * - setup WNS at SS
     - +128.9 ps
     - +128.9 ps
   * - hold WNS at FF
     - +9.8 ps
     - +9.8 ps
   * - core clock at SS
     - 281.2 to 333.8 ps
     - 281.2 to 333.8 ps
   * - hold cells, SLVT
     - 5.97%, 12.12%
     - 5.97%, 12.12%
   * - power
     - 70.6 mW
     - 70.6 mW
   * - scan flops
     - 10,067
     - 10,068

What failed or went unchecked
-----------------------------

- The run is in two parts, with ``make eco2-synth`` by hand between them.
- Hand-off views and the ``--release`` run were not made on this database.
