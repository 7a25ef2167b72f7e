r13: clean run with the ECO route that keeps untouched wires
=============================================================

r13 is ``make signoff`` (``FLOW_CORES`` 8, the pinned count) in a fresh
clone of the repository whose ``build/`` pointed to an empty folder. It was
not one uninterrupted run:

- The flow stages (synthesis to the flow's final report and GDS) ran at
  commit 30acf5a, started at 10:52 UTC.
- At the start of the ECO stage the run was stopped, the clone was moved
  to commit 418887c (the ECO route in passes), and ``make signoff`` was
  started again in the same folder. Only ECO files changed, so make redid
  only the ECO stage.
- In the ECO's route it was stopped once more, moved to commit cfb7f75
  (the nets of cells near a violation routed again), and started again;
  make again redid only the ECO stage.
- While the ECO stage ran, the clone was moved to commit 54bde3d, which
  changes only ``signoff/pending`` (the electrical row removed, in case the
  stage's check passed).
- The ECO stage was stopped by hand in its third round (see below), and
  the sign-off command and the own checks were run by hand in the clone at
  commit 03e37e5, which puts the electrical row back.

The figures below are therefore from the flow of commit 30acf5a and the
ECO stage of cfb7f75, with sign-off at 03e37e5, not from one
``make signoff`` at one commit.

Flow
----

The flow stages are those of r09 and gave the same layout: the detailed
route took the same iterations (16,025, 1,998, 1,406 violations after the
first three) and ended with 419,358 um of wire and 451,410 vias, as in r09.

ECO, first round
----------------

On the extracted wires of the routed database (setup +102.3 ps, hold
-9.5 ps)::

  [INFO FLW-0867] Delay chain buffers removed: 8 of 301; latest sink behind a chain 367.5 ps at SS before, about 329.7 ps after
  func:  [INFO RSZ-0038] Inserted 287 buffers in 231 nets.      (20% margin)
         [INFO RSZ-0032] Inserted 597 hold buffers.
  scan:  [INFO RSZ-0032] Inserted 134 hold buffers.
  [INFO FLW-0875] ECO route pass 1: 1907 nets to route, 41633 nets keep their wires
  [INFO FLW-0881] ECO route pass 1: 19 violations, 38 nets named, 490 with the nets of the cells near them
  [INFO FLW-0881] ECO route pass 2: 19 violations, 38 nets named, 490 with the nets of the cells near them
  [INFO FLW-0881] ECO route pass 3: 19 violations, 38 nets named, 490 with the nets of the cells near them
  [WARNING FLW-0879] ECO route: 19 router violations left

The 19 are M2 shorts at pins of cells that the ECO added
(``runs/r11_incremental_eco.rst``). The stage's electrical check on that
round's final extraction::

  corner SS: slew violations 7, capacitance 0, fanout 0, unrouted nets 0
  ELECTRICAL FAIL (SS)

(worst ``place4131/A`` 337.4 ps; r09 had 57 at the same point).

Sign-off of the first round
---------------------------

While the next round ran, ``signoff run signoff/brg.toml -D flow=FOLDER
--out FOLDER -j 6`` was run on a copy of the first round's final database,
GDS and the synthesised netlist (without ``--record``):

::

  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 7 pins over; worst place4131/A 0.3374 ns (at most 0.32), wire9107/A 0.3288 ns (at most 0.32)
        fail slew/shift/SS: 7 pins over; worst place4131/A 0.3374 ns (at most 0.32), wire9107/A 0.3288 ns (at most 0.32)
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 126 of the die's 630 windows; --seed draws others
  SIGNOFF OPEN brg (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone still had the electrical row in ``signoff/pending`` then, so the
verdict is OPEN, not FAIL. Every other check passed, LVS and DRC among
them: the 19 shorts that the router reported are not in the layout that
the deck and the connectivity trace read (LVS traces metal and vias to the
cells' pins; the deck ran on a sample of windows). The worst slack of each
report (the least of the paths listed): setup +103.7, +289.5 and +321.0 ps
at SS, TT and FF in func; hold +26.8, +14.3 and +7.9 ps in func and +20.8,
+14.3 and +7.9 ps in shift.

ECO, second round
-----------------

On the first round's final extraction (setup +103.7 ps, hold +8.0 ps in the
ECO session)::

  func:  [INFO RSZ-0034] Found 29 slew violations.             (20% margin)
         [INFO RSZ-0038] Inserted 26 buffers in 29 nets.
         [INFO RSZ-0032] Inserted 9 hold buffers.
         [INFO RSZ-0034] Found 19 slew violations.            (after hold; none repaired)
  scan:  [INFO RSZ-0032] Inserted 2 hold buffers.
  [INFO FLW-0875] ECO route pass 1: 66 nets to route, 43511 nets keep their wires
  [INFO FLW-0881] ECO route pass 1: 1 violations, 2 nets named, 20 with the nets of the cells near them
  [INFO FLW-0881] ECO route pass 3: 1 violations, 2 nets named, 20 with the nets of the cells near them

The first round's 19 router markers were not reported again in this
round's route, which checks the whole die. The electrical check::

  corner SS: slew violations 3, capacitance 0, fanout 0, unrouted nets 0
  ELECTRICAL FAIL (SS)

  place4131/A               320.00  337.48  -17.48 (VIOLATED)
  u_dsi_clock_mux.u_mux/B2  320.00  320.83   -0.83 (VIOLATED)
  _30583_/A2                320.00  320.43   -0.43 (VIOLATED)

All three were over by the same amount after the first round: the
repair with its 20% margin counts them among the nets it finds and changes
none of them. ``place4131`` is a BUFx2 repeater on a read-register net,
driven by another BUFx2 (``place4132``) with three loads; ``u_mux/B2`` is
on the scan_mode net from its BUFx12 entry buffer to the three clock
multiplexers, which the functional constraints hold at 0. The third round
found 10 nets and inserted 2 buffers; it was stopped there by hand at
15:45 UTC, because it would not have changed those pins and two more
rounds would not have ended in the session. ``make`` removed the stage's
final database on the stop; the copy made before it (the second round's,
byte for byte the same as the third round's input) was put back.

Sign-off and own checks
-----------------------

``signoff run signoff/brg.toml -j 10 --record`` and ``make -k own-checks``
were then run by hand in the clone at commit 03e37e5, whose
``signoff/pending`` lists the electrical item again with these three pins.

::

  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 3 pins over; worst place4131/A 0.3375 ns (at most 0.32), u_dsi_clock_mux.u_mux/B2 0.3208 ns (at most 0.32)
        fail slew/shift/SS: 3 pins over; worst place4131/A 0.3375 ns (at most 0.32), u_dsi_clock_mux.u_mux/B2 0.3208 ns (at most 0.32)
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 126 of the die's 630 windows; --seed draws others
        note: 57330 markers lie in 15 rules that stock blocks break too, and are not judged
  SIGNOFF OPEN brg (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Electrical fails at SS only; TT and FF have no slew, capacitance or fanout
violation. ``lock`` is not applicable in the clone's folder, which has no
lock folder beside it; ``signoff lock`` in the repository's own checkout
compares the limits. ``runs/signoff.csv`` is this run's (setup +103.7 ps,
hold +10.0 ps, 70.6 mW, 413,794 um of wire, 7,051.5 um2 of cells).

The own checks: latency (16 cycles), hold area (4.93%), SLVT share
(10.11% of 42,176 cells), four-state reset, scan shift (8 chains of 1,258
to 1,259 flops), first-stage scan enable and scan-mode timing (hold +21.1,
+16.4 and +10.0 ps at SS, TT and FF) pass. The final-layout clock report
fails at SS only::

  core_clk   9833     288.8     354.1     65.3 296.8-338.3     57.1  over      (SS)
  core_clk   9833     225.9     282.8     56.9 229.7-268.4     39.9  ok        (TT)
  core_clk   9833     191.4     244.1     52.8 192.5-230.2     30.8  ok        (FF)

Its stage table for the latest sink at SS (a band-1 bank-2 write register)
has no delay-chain buffer on the path: mux 59.6 ps of 40, trunk 222.7 ps
of 150 (five BUFx12 and a leaf BUFx8 behind 35.2 ps of wire), gate 18.7 of
40, leaves 53.1 of 70. What is over on this path is the trunk's reach to
the far bank.
