r17: the ECO routes again only the kept nets that touch a changed cell
=======================================================================

Run r17 repeats release 1.1's timing ECO on r16's rebuild of release 1.1,
with one change in ``flow/eco.tcl``: a kept net loses its wires only where
it touches a new, resized or moved cell, and no longer wherever it crosses
the cell's bounding box on M1 to M3. Everything before the ECO is r16's, so
both runs start from the same routed database.

Cause
-----

r15 added the bounding-box rule after r14's last round, where a kept M2
wire over the D and SI pins of a resized flop left two shorts. In r16's
rebuild of release 1.1 it reopened 2,598 kept nets in the func session and
924 in the scan session, and the first route pass routed 6,075 nets. Most
of them are long M2 and M3 wires that only pass over a hold buffer or a
resized cell, and their new routes cost the release 17 ps of setup at SS
against r14.

The rule also made the scan session's hold repair pessimistic. That
session times on the extraction of the func session's database, in which a
reopened net has no wires and so no wire load. With 2,598 more such nets
its paths read faster, and it added 467 hold buffers.

Fix
---

``eco_nets_touching`` takes the signal pins and obstructions of each
changed cell's master, places them with the cell's origin and orientation,
and grows each shape by its layer's minimum spacing. A kept net is reopened
when one of its M1, V1 or M2 shapes (segments and via enclosures) overlaps
such a shape on the same layer, or when its V1 or M2 shapes overlap one of
the cell's M1 signal pins. ASAP7 cells draw their pins and inner wiring on
M1, with M2 and V1 only in a few pins (D, SI and SE of the scan flops) and
in obstructions, and nothing above M2. FLW-0892 keeps its number and counts
these nets.

The second clause came out of the run below. Its first version had only
the same-layer test, and it is that version that was routed.

The run
-------

r17 ran in a fresh clone of the repository at commit 330180c with the
same-layer rule in ``flow/eco.tcl`` (committed afterwards as 5876f73). Its
``build/`` pointed to a folder of its own, into which we copied the base
results, logs, reports, objects and stamps of r16's build folder, so
``make -n eco`` listed the ECO stage alone. ``make eco FLOW_CORES=6``
started at 18:21 UTC on a machine shared with three other routes (load 17
to 26 on 15 cores). r16 ran at eight threads.

::

  [INFO FLW-0892] ECO func: 12 more nets touch a changed cell on M1, V1 or M2
  [INFO FLW-0874] ECO func: 952 cells new, resized or moved; 1853 nets changed, 12 of them lost their wires
  [INFO FLW-0892] ECO scan: 0 more nets touch a changed cell on M1, V1 or M2
  [INFO FLW-0874] ECO scan: 157 cells new, resized or moved; 310 nets changed, 0 of them lost their wires
  [INFO FLW-0875] ECO route pass 1: 2109 nets to route, 41457 nets keep their wires
  [INFO FLW-0881] ECO route pass 1: 20 violations, 38 nets named
  [INFO FLW-0882] ECO route pass 2: 20 violations in pass 1, 38 nets named, 460 nets reopened with the nets of the cells near them
  [INFO FLW-0881] ECO route pass 2: 3 violations, 2 nets named
  [INFO FLW-0882] ECO route pass 3: 3 violations in pass 2, 2 nets named, 22 nets reopened with the nets of the cells near them
  [INFO FLW-0881] ECO route pass 3: 0 violations, 0 nets named

The func session made the same 952 changes as r16's. The scan session
found 156 hold endpoints instead of 491 and added 157 hold buffers instead
of 467, because only the func session's own nets were without wires on its
extraction.

Router violations
-----------------

All 20 shorts of pass 1 are on M2, at an M1 pin of a new hold buffer
(HB4xp67), a new wire buffer (BUFx2) or a resized scan flop (SDFHx2), with
a kept M2 wire passing over the pin. The router reached the pin with a V1
via, and the via's M2 enclosure touches the kept wire. Two of them::

  violation type: Short
    srcs: net:_02149_ net:_08337_
    bbox = (212.8990, 28.4220) - (212.9090, 28.4400) on Layer M2
  violation type: Short
    srcs: net:_02591_ net:u_band_buffer.u_band0_bank2.macro_data\[254\]
    bbox = (291.1270, 39.8340) - (291.2090, 39.8520) on Layer M2

_08337_ is the input of the new ``hold9709`` and _02149_ a kept net. The
kept net _02591_ runs over the pins of the resized flop
``u_band_buffer.u_band0_bank2.read_data[254]``. A kept wire over an M1 pin
does not touch the cell, yet it can take the room that the pin's via needs.
Pass 2 reopened 460 nets (the named ones with those of every cell within
0.5 um) and left three Lef58EolKeepOut markers on M2 at (135.64, 69.43) um
between _02893_ and net7082. Pass 3, the last that the stage allows,
cleared them.

We then counted the pin-access clause on this run's own databases, with
the cells that its sessions changed: 1,330 kept nets in the func session
and 230 in the scan session (the old rule gives 2,600 and 477 on the same
cells). Every one of the 18 kept nets named in the 20 shorts is among them.

Results
-------

r16's figures come from r16's build folder and r17's from r17's, under
``flow/logs/asap7/brg/eco`` and ``flow/results/asap7/brg/eco``. Timing is
func mode with the flow's 5% OCV, from an OpenSTA session on the round's
``6_final.odb`` and the flow's own ``6_final.spef``. For r16 at the end of
round 0 these are the copies ``5_fix1_in.odb`` and ``.spef``, and the same
session on r16's last database gives the release figures (+86.3 ps and
+10.0 ps).

=============================== ======================= =======================
figure                          r16 (release 1.1)       r17 (same-layer rule)
=============================== ======================= =======================
kept nets reopened, func / scan 2,598 / 924             12 / 0
cells changed, func / scan      952 / 467               952 / 157
nets routed in pass 1           6,075                   2,109
router violations per pass      4, 0                    20, 3, 0
route time in round 0           53 + 30 min             47 + 37 + 36 min
                                (8 threads)             (6 threads, shared)
setup WNS at SS, round 0        +86.2 ps                +103.7 ps
hold WNS at FF, round 0         +6.1 ps                 +6.5 ps
hold cells, round 0             3,729                   3,419
slew pins at SS, round 0        10                      5 (up to 341.3 ps)
fix rounds                      2                       1 started, stopped
setup SS / hold FF at the end   +86.3 / +10.0 ps        not reached
=============================== ======================= =======================

Setup at SS is back to r14's +103.7 ps, so the 17 ps came from routing the
kept nets again, as suspected, and r17 has 310 fewer hold cells. Hold at FF
is under the repair's 10 ps margin at the end of round 0 in both runs,
because the reopened nets are routed after the hold repair has timed them
without wires. In r16 the fix rounds brought it back to +10.0 ps.

The same-layer rule routed a third of the nets but needed all three route
passes, so a release run would have had no pass in hand. Its round 0 took
120 minutes of route against r16's 83, though at fewer threads on a busy
machine. The committed rule adds the pin-access clause. On r17's cells it
reopens about half as many kept nets as the bounding box (1,560 against
3,077) and covers every short that we saw.

What failed or was not checked
------------------------------

The committed rule, with the pin-access clause, has not been routed. Its
counts come from the rule's own code on r17's databases, replayed outside
the flow, and the scan session's cells would differ again once the func
session reopens 1,330 nets. How much of the 17 ps it keeps, and whether its
first pass is clean, is for the next ECO run to show.

The ECO was stopped by hand at 20:52, at the start of fix round 1, because
it could not end before the deadline. Five slew pins at SS were left for
that round (``_30608_/B1`` 341.3 ps, the SI of
``u_band_buffer.u_band1_bank0.read_data[196]`` 333.6 ps, the QN of
``read_data[216]`` 333.6 ps, ``place5197/A`` and
``u_dsi_clock_mux.u_mux/B2``). TT and FF were not checked, and neither
sign-off nor the own checks ran on r17's database.

The FLW-0874 lines of r16 show as many destroyed wires as kept nets
reopened (2,598 and 924). The nets whose pins changed or that meet a
changed cell had no wires left by the time the session destroyed them.
We did not trace which step removed them.
