r11: an ECO route that keeps the untouched wires
=================================================

r11 is a set of trials of the ECO stage on r09's databases (the flow's
routed database of r09 for the ECO's repairs, and the ECO's final database
of r09 for the router trials), made to close the electrical item: in r09
every repair was followed by a new route of every net, which lengthened
other nets in the SRAM channels (57, then 36 slew misses at SS). The trials
ran at 4 or 8 threads beside other runs; their times are not comparable
with a run alone.

The router on kept wires
------------------------

The ECO of r05 and r08 had tried a detailed route of the touched nets over
the kept wires, and the router routed every net again on top of the old
ones (639,212 violations in its first pass on r05, 566,207 at 30% of it on
r08). Two causes were found, one at a time.

*Guides.* The detailed router routes every net that has global-routing
guides in the database, whether or not it has wires. On r09's final
database, with the wires of 44 nets (every thousandth) removed and the
guides of every other net cleared, the router's track assignment took only
the 44 nets (204 vertical and 158 horizontal wires) and its first pass
ended with 145 violations (13 min 36 s at 4 threads), where every net had
been assigned before. The stage now hides the guides of every net that
keeps its wires before the router runs and gives them back after it
(commit d546ea4).

*Extraction.* The first ECO run with hidden guides (commit d546ea4) still
found 565,330 violations at 30% of the first pass. Four trials from the
same databases, each routing about 43 nets, stopped at 30 to 40% of the
first pass:

.. list-table::
   :header-rows: 1

   * - trial
     - database and edit before the router
     - violations
   * - e1
     - r09 final; fillers removed
     - 44 at 40%
   * - e2
     - r09 final; ``global_route -start_incremental`` and ``-end_incremental``
       around the edit
     - 44 at 40%
   * - e3
     - the ECO's first session's output (repairs, legalising, extraction)
     - 566,043 at 30%
   * - e4
     - r09 final after ``extract_parasitics`` in the same session
     - 11,694 at 30%

Extraction orders the wires of every net in the database that it reads: a
comparison of the wire records of r09's final database before and after
``extract_parasitics`` found 42,530 of 42,567 nets changed, and the same
for the ECO session's output. The ECO sessions now read a SPEF written by
a session of its own (``flow/eco_extract.tcl``, commit 30acf5a) and never
extract in a database that they write. With that, the same repairs gave
2,166 violations at 30% of the first pass.

The router's passes
-------------------

With both fixes (commit 30acf5a), the scan session routed the 1,907 nets
that the two sessions had changed and kept the wires of 41,633:

::

  [INFO FLW-0875] ECO route: 1907 nets to route, 41633 nets keep their wires
  violations after iterations 0 to 7: 7,573  368  270  39  29  29  20  19
  iterations 8 to 15: 19 (stopped by hand in the 16th)

The 19 did not move in nine iterations, each 1 to 6 minutes. The router
cannot move a kept net, which has no guides. The route now stops after
``BRG_ECO_ROUTE_ITER`` iterations (8), takes the nets named in the
violations that are left, removes their wires (giving kept nets their
guides back) and routes again, up to ``BRG_ECO_ROUTE_PASSES`` passes (3).

Passes 2 and 3 of that trial (commit 418887c) routed the 38 nets named in
the 19 violations (19 of them kept nets) and ended with the same 19 shorts,
each on M2 between a net of a new or moved cell and a net of its neighbour::

  [INFO FLW-0881] ECO route pass 2: 19 violations, 38 nets named
  [INFO FLW-0881] ECO route pass 3: 19 violations, 38 nets named
  [WARNING FLW-0879] ECO route: 19 router violations left

From commit cfb7f75, each pass after the first also routes again every net
of the cells within 0.5 um of each violation. In r13 (the same repairs on
the same database) that was 490 nets, 372 of them kept nets, and the second
pass ended with the same 19 shorts at the same places::

  [INFO FLW-0881] ECO route pass 1: 19 violations, 38 nets named, 490 with the nets of the cells near them
  [INFO FLW-0882] ECO route pass 1: 490 nets are routed again, 372 of them kept nets
  [INFO FLW-0881] ECO route pass 2: 19 violations, 38 nets named, 490 with the nets of the cells near them

Each short is on M2, 64 nm by 18 nm, at the pin of a cell that the ECO
added (an HB4xp67 hold buffer or a BUFx2 or BUFx4f repeater) and a net of a
neighbouring cell. For the first one (``_00664_`` and ``_10787_`` at
208.147, 85.662 um) the final database of the trial was read: the input
pin of ``hold9716`` has a VIA12 and a VIA23 at 208.147-208.175 um, and
``_10787_`` ends its M2 at 208.067 um, so the two nets' wires in the
database do not overlap where the marker lies. The cause is not found. The
sign-off run on r13's first-round database, which has all 19, passed LVS
(metal and vias traced to the cells' pins), routing and DRC (the deck on a
sample of 126 of 630 windows), and the next round's route, which checks the
whole die, did not report them again (``runs/r13_clean_signoff.rst``).

The electrical check after one round
------------------------------------

The trial went on to the final report and the stage's electrical check, on
a layout with those 19 shorts::

  corner SS: slew violations 7, capacitance 0, fanout 0, unrouted nets 0
  ELECTRICAL FAIL (SS)

against 57 after the same repairs and a route of every net in r09. The
worst is ``place4131/A`` at 333.8 ps; one is ``u_dsi_clock_mux.u_mux/B2``
(320.9 ps), on the scan_mode net, which the functional constraints hold at
0. The stage's next round repaired 27 nets with the 20% margin and added 8
hold buffers (56 nets changed).
