r14: clean run with slew sizing and clock-buffer sizing in the ECO
==================================================================

r14 is ``make signoff FLOW_CORES=8`` in a fresh clone of the repository at
commit fac221f, whose ``build/`` pointed to an empty folder, started at
17:39 UTC.

Trials on r13's databases, before the run
-----------------------------------------

Each trial ran one func session of the ECO (``flow/eco.tcl``) in a scratch
folder, on a copy of an r13 database and its SPEF, with the flow's
configuration.

**Slew.** r13's second round had left three pins over the 320 ps limit at
SS that its ``repair_design`` counted in every round and never changed
(``runs/r13_clean_signoff.rst``). The resizer plans each repair on its own
estimate of the net, which is shorter than the routed wire, so on that
estimate the three nets need no repair. ``flow/eco_slew.tcl`` takes the
pins from the static timer on the extracted wires instead, with the
design's max_transition set to 290 ps while it lists them, and swaps each
driver for the next larger cell of its family and threshold voltage; a
driver with no larger cell gets a BUFx4 in front of the pins over the
target.

- On r13's second-round input (the three pins): 5 pins over 290 ps; four
  steps resized 7 drivers (``place4132`` BUFx2 to BUFx4, the scan_mode
  entry buffer BUFx12 to BUFx24, two more repeaters) and put one buffer on
  the scan_mode net in front of the DSI clock multiplexer; 0 pins over
  290 ps left. The legaliser moved that buffer 33.9 um from the pin where
  it was inserted.
- On r13's first-round input (the routed base): 159 pins over 290 ps after
  ``repair_design``; two steps resized 61 drivers; 0 left.

**Clock.** On r13's final layout the latest core_clk sinks (256 over
350 ps in ``scripts/clock_final_report.tcl`` at SS) were all below
``clkbuf_4_11_0_core_clock``: the write registers of bank 2 in both bands,
behind ``clkbuf_leaf_117`` and ``_118`` (BUFx8, at the end of a wire of
35.2 ps). Single swaps on that database, read with the final report's
constraints at SS (latest sink 354.1 ps before each):

============================================== ===========
swap                                           latest sink
============================================== ===========
clkbuf_4_11_0 BUFx12 to BUFx16f                349.3 ps
clkbuf_4_11_0 BUFx12 to BUFx24                 352.8 ps
clkbuf_leaf_117 and _118 BUFx8 to BUFx16f      350.7 ps
the bank's clock gate ICGx3 to ICGx5           357.1 ps
core clock multiplexer AO22x2 to AO22x1        357.1 ps
entry buffer BUFx12 to BUFx16f                 355.3 ps
============================================== ===========

``flow/clock_size.tcl`` runs after the chain trim in the first func
session. Its first form swapped, one a step, the buffer on the latest
sink's path that most lowered the latest arrival; it stopped after one
swap of 0.6 ps, because other branches ended within a fraction of a ps of
that sink. It also failed the legaliser: a resized clock buffer is FIRM,
so it was not moved and overlapped a flop (DPL-0033); ``flow/eco.tcl``
now makes resized FIRM cells PLACED while it legalises, and takes its
snapshot of cells and nets before the trim so that the resized buffers'
nets are routed again. The form that r14 runs minimises the overshoot,
the sum over the sinks of the time by which each is later than 330 ps
(the session's constraints have no derates; the final report's figures
are about 2.5% higher). On r13's routed base, after the trim:

::

  [INFO FLW-0889] Clock sizing step 1: clkbuf_leaf_118_core_clock BUFx8_ASAP7_75t_SL to BUFx10_ASAP7_75t_SL; ...
  [INFO FLW-0889] Clock sizing step 2: clkbuf_0_core_clock BUFx12_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL; core_clk sinks 236.9-341.6 ps at SS, ...
  [INFO FLW-0889] Clock sizing step 3: clkbuf_leaf_117_core_clock BUFx8_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL; core_clk sinks 237.0-341.4 ps at SS, ...
  [INFO FLW-0889] Clock sizing step 4: clkbuf_leaf_118_core_clock BUFx10_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL; core_clk sinks 237.1-334.4 ps at SS, ...
  [INFO FLW-0889] Clock sizing step 5: clkbuf_1_1_0_core_clock BUFx12_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL; core_clk sinks 233.2-330.5 ps at SS, 22 over 330 ps by 5 ps in all (608 s)
  [INFO FLW-0890] Clock sizing: 5 buffers resized; core_clk sinks 240.7-345.4 ps at SS before (3575 ps over 330 ps in all), 233.2-330.5 ps after (5 ps)

The earliest figure reads low because the nets that the trim changed have
no extracted wires in that session. Hold after the session's repairs was
+10.0 ps (600 hold buffers), setup +102.3 ps. These figures are the
session's own, on wires that are routed again after it; the final layout's
figures are below.

**Route passes.** In r13 the same 19 router markers stood after each of
three route passes, each a sweep of the whole die. A pass that leaves as
many violations as the one before it now ends the passes (FLW-0891).

Flow
----

The flow stages gave r13's layout again: the detailed route ended with
419,358 um of wire and 451,410 vias, and the stages finished at 18:55 UTC.

ECO, first round
----------------

On the extracted wires of the routed database (setup +102.3 ps, hold
-9.5 ps)::

  [INFO FLW-0867] Delay chain buffers removed: 8 of 301; latest sink behind a chain 367.5 ps at SS before, about 329.7 ps after
  [INFO FLW-0890] Clock sizing: 5 buffers resized; core_clk sinks 240.7-345.4 ps at SS before (3575 ps over 330 ps in all), 233.2-330.5 ps after (5 ps)
  func:  [INFO RSZ-0038] Inserted 287 buffers in 231 nets.          (20% margin, on its estimates)
         [INFO FLW-0887] ECO slew: 61 drivers resized, 0 buffers inserted; 0 pins over 290 ps left
         [INFO RSZ-0032] Inserted 600 hold buffers.
  scan:  [INFO RSZ-0032] Inserted 157 hold buffers.
  [INFO FLW-0875] ECO route pass 1: 2097 nets to route, 41469 nets keep their wires
  [INFO FLW-0881] ECO route pass 1: 41 violations, 53 nets named, 592 with the nets of the cells near them
  [INFO FLW-0881] ECO route pass 2: 41 violations, 53 nets named, 592 with the nets of the cells near them
  [INFO FLW-0891] ECO route pass 2: no violation removed since pass 1; no further pass
  [WARNING FLW-0879] ECO route: 41 router violations left

The 41 are 35 M2 shorts and 6 end-of-line keep-outs at pins of cells that
the round added or resized, as r13's 19 were. The route took 61 minutes
(r13: 87 minutes with three passes). The stage's electrical check on that
round's final extraction::

  corner SS: slew violations 2, capacitance 0, fanout 0, unrouted nets 0
  u_dsi_clock_mux.u_mux/B2              320.00  321.65   -1.65 (VIOLATED)
  place5197/A                           320.00  320.47   -0.47 (VIOLATED)

ECO, second round
-----------------

::

  func:  [INFO FLW-0887] ECO slew: 5 drivers resized, 1 buffers inserted; 0 pins over 290 ps left
         [INFO RSZ-0032] Inserted 10 hold buffers.
  scan:  [INFO RSZ-0032] Inserted 4 hold buffers.
  [INFO FLW-0875] ECO route pass 1: 82 nets to route, 43527 nets keep their wires
  [INFO FLW-0881] ECO route pass 1: 0 violations, 0 nets named, 0 with the nets of the cells near them

The router's check of the whole die after this round found none of the
first round's 41 markers.

Its electrical check::

  corner SS: slew violations 3, capacitance 0, fanout 0, unrouted nets 0
  _31253_/A2                            320.00  329.49   -9.49 (VIOLATED)
  hold9924/A                            320.00  321.84   -1.84 (VIOLATED)
  u_band_buffer.u_band0_bank0.read_data[77]$_DFF_P_/QN  320.00  321.83   -1.83 (VIOLATED)

All three are on one net: the scan session's hold buffer ``hold9924`` on a
scan-in path changed the net of flop ``read_data[77]``, whose SDFHx1 then
drove 92 um of wire to ``_31253_``. The scan session does not size for
slew, so only the next round found it.

ECO, third round
----------------

::

  func:  [INFO FLW-0886] ECO slew step 1: 3 pins over 290 ps, 1 drivers
         [INFO FLW-0887] ECO slew: 1 drivers resized, 0 buffers inserted; 0 pins over 290 ps left
  [INFO FLW-0875] ECO route pass 1: 7 nets to route, 43604 nets keep their wires
  [INFO FLW-0881] ECO route pass 1: 2 violations, 3 nets named, 11 with the nets of the cells near them
  [INFO FLW-0881] ECO route pass 2: 2 violations, 3 nets named, 11 with the nets of the cells near them
  [INFO FLW-0891] ECO route pass 2: no violation removed since pass 1; no further pass
  [WARNING FLW-0879] ECO route: 2 router violations left

The two are M2 shorts beside the resized flop, between ``_01718_`` and
``_01677_`` and between ``_01718_`` and ``u_band_buffer.u_band0_bank0.macro_data[77]``
(at 123.0, 13.4 um). The stage's check on this round's final extraction::

  corner SS: slew violations 0, capacitance 0, fanout 0, unrouted nets 0
  ELECTRICAL PASS (SS)

and TT and FF passed too, so the stage ended at 21:59 UTC after three
rounds (the stage allows four).

Sign-off and own checks
-----------------------

``make signoff`` then ran ``signoff run signoff/brg.toml --record`` and
``make -k own-checks`` in the same clone, and exited 0 at 22:29 UTC::

  PASS  electrical   13 of 13 items passed
  PASS  lvs          7 of 7 items passed
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 126 of the die's 630 windows; --seed draws others
        note: 57470 markers lie in 15 rules that stock blocks break too, and are not judged
  SIGNOFF PASS brg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no lock folder
beside it; ``signoff lock`` in the repository's own checkout compares the
limits (it passes). LVS passed with the two router markers of the last
round in the layout, so they join no two nets; the DRC deck ran on a
sample of windows, which may not include them. ``runs/signoff.csv`` is
this run's. Figures from its report: setup +103.7, +285.0 and +318.1 ps
at SS, TT and FF; hold in func +26.9, +16.5 and +10.0 ps, in shift +25.2,
+16.5 and +10.0 ps; 70.7 mW; IR drop 2.23%; 42,375 placed cells, 7,056.4
um2 of cells, 53.6% utilisation; 414,351 um of wire.

Own checks, all passing: latency 16 cycles (limit 20); hold cells 4.97% of
standard-cell area (3,433 cells); SLVT 10.10% (4,263 of 42,210 cells);
four-state reset; scan shift (8 chains, 1,459 shift cycles); first-stage
scan enable (38 first stages); scan-mode timing (hold +21.2, +16.5 and
+10.0 ps at SS, TT and FF); and the clock tree on the final layout::

  clock     sinks  first ps   last ps  skew ps   macros ps  slew ps  verdict
  core_clk   9833     279.6     343.3     63.7 287.5-333.7     57.1  ok      (SS)
  pix_clk     147     144.0     169.2     25.2 152.1-154.4     56.9  ok      (SS)
  dsi_clk     100     148.7     177.4     28.7           -     28.5  ok      (SS)
  core_clk   9833     218.8     268.7     49.9 222.7-266.0     39.9  ok      (TT)
  core_clk   9833     185.6     233.6     48.0 186.8-229.5     30.8  ok      (FF)

The core tree's latest sink went from 354.1 ps in r13 to 343.3 ps at SS;
the clock sizing's five swaps, which include the root buffer
(``clkbuf_0_core_clock``) and a first-level trunk buffer, moved the
earliest sink from 288.8 to 279.6 ps as well.

Noticed and not changed
-----------------------

- The scan session of each ECO round repairs hold but does not size for
  slew; its hold buffers caused the second round's three pins, which the
  third round mended.
- Each route pass still sweeps the whole die: the third round's two passes
  over 7 and 11 nets took 36 minutes.
