r15: release run, with the ECO's route passes in sessions of their own
=====================================================================

r15 is ``make signoff FLOW_CORES=8`` in a fresh clone of the repository at
commit 4f94f90, whose ``build/`` pointed to an empty folder, started at
02:37 UTC. Its flow is r14's up to the routed database. The ECO differs in
three ways, each from r14's reports.

The two markers r14 left
------------------------

r14's last ECO round resized the flop
``u_band_buffer.u_band0_bank0.read_data[77]`` from SDFHx1 to SDFHx2, and
the legaliser moved it 1.7 um to the east. Both route passes of the scan
session then reported the same two M2 shorts:

::

  violation type: Short
    srcs: net:_01677_ net:_01718_
    bbox = (123.0790, 13.3740) - (123.1160, 13.3920) on Layer M2
  violation type: Short
    srcs: net:_01718_ net:u_band_buffer.u_band0_bank0.macro_data\[77\]
    bbox = (122.9620, 13.3740) - (122.9990, 13.3920) on Layer M2

_01677_ is the flop's SI net and macro_data[77] its D net, whose pin
access vias sit at x = 123.093 and 122.985 um on the M2 track at
y = 13.383 um. _01718_ is the scan net of the flop below (read_data[76] SI
from read_data[68] QN). In the database that the round started from, it
had an M2 wire on that same track from x = 122.301 to 123.165 um, over the
place where the resized flop landed. That net was not connected to the
moved cell, so it kept its wire, and the router, which does not move a
kept wire, could not reach both pins.

The second pass named _01718_ and routed it again, and still reported the
same two boxes. The written database no longer held that wire (its M2 at
y = 13.383 um was gone from the final DEF), and sign-off counted no router
violation. The router keeps its own copy of the design between two
``detailed_route`` calls in one OpenROAD session, so the second pass still
saw the wire that the session had destroyed.

Fix
---

- ``flow/eco.tcl``: after legalisation, every net whose wires cross a
  new, resized or moved cell on M1 to M3 loses its wires, with the cell's
  own nets (FLW-0892 counts them). The scan session also sizes drivers for
  slew after its hold repair, as the func session does. In r14 a scan-in
  hold buffer left a flop driving 92 um of wire (321.8 ps at SS), which
  only the next round found.
- ``flow/eco_route.tcl``: the route, which was the end of the scan session,
  runs in a session of its own, one session per pass. A later pass reopens
  the nets that the previous pass's violations name and the nets of the
  cells within 0.5 um of them.
- ``flow/flow.mk``: a further pass runs only while the previous one removed
  violations, up to three in all, and the stage fails when the last pass
  leaves any (FLW-0894 in the last pass, or the shell's message when a pass
  removes none).

Trial t7 ran the new route on r14's databases of that round (6 threads,
beside r15):

============================================ ==========================
step                                          router violations at end
============================================ ==========================
r14, pass 1 (scan session)                    2
r14, pass 2 (same session)                    2 (the same boxes)
t7, pass 1 (own session, same input as r14)   2 (the same boxes)
t7, pass 2 (own session, 11 nets reopened)    0
============================================ ==========================

t7 did not run the new func session on that round, so the reopening of
kept wires over a changed cell was first exercised by r15 itself.

A check that did not agree
--------------------------

``drt::check_drc`` on a database loaded in a fresh session reports 166
markers on r14's routed base (``5_route.odb``), whose own detailed route
had ended with 0, and 165 on r14's final database: 93 Lef58EolKeepOut, 26
Corner Spacing, 20 Lef58SpacingEndOfLine, 24 Metal Spacing and 3 Min Width,
on M2 to M5. 149 of them are the same boxes on both. Most lie in columns
at x = 42, 66, 114, 138 and 209 um, beside the SRAM macros. They were not
diagnosed. The stage judges the router's own report of its last pass, as
sign-off does, and the sign-off DRC deck ran on 126 of the die's 630
windows.

Route of r15's first round
--------------------------

In r15's first round the func session reopened 2,598 kept nets over 952
changed cells and the scan session 924 over 467, so the first pass routed
6,075 nets (r14: 2,097). It ended with 4 violations after eight
iterations (22,909, 1,531, 978, 104, 53, 17, 15, 15, then 4), and the second
pass, in its own session on 45 reopened nets, with 0. The longer new route
left 10 slew pins over 320 ps at SS (r14: 2), up to 341.6 ps on
``u_ingress.capture_q[31]`` SI, so a fix round followed.

The rest of the ECO
-------------------

=========== ============================ ========================= =================
round       repairs                      route                     slew at SS after
=========== ============================ ========================= =================
0           952 + 467 cells changed      6,075 nets, 4 then 0      10 pins
1           6 drivers resized, 1 buffer  379 nets, 0               1 pin (322.5 ps)
2           1 driver resized, 2 cells    85 nets, 0                0 (TT, FF: 0)
=========== ============================ ========================= =================

The first route pass of rounds 1 and 2 left no violation, so the second
pass ran only in round 0. The ECO took 3 h 43 min (04:51 to 08:34), of
which round 0 took 2 h 4 min. The flow before it took 2 h 14 min, longer
than r14's 1 h 16 min, because trials and bench runs shared the machine's
15 cores with it until about 06:50.

Sign-off and own checks
-----------------------

``signoff run signoff/brg.toml --record`` in the clone gave::

  SIGNOFF PASS brg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and every own check passed (``make -k own-checks``):

=========================== ===================== =====================
figure                       r14                   r15
=========================== ===================== =====================
setup, func SS / TT / FF     +103.7 / +285.0 /     +86.3 / +285.3 /
                             +318.1 ps             +318.4 ps
hold, func SS / TT / FF      +26.9 / +16.5 /       +33.1 / +17.5 /
                             +10.0 ps              +10.0 ps
hold, shift SS / TT / FF     +25.2 / +16.5 /       +24.2 / +17.5 /
                             +10.0 ps              +10.0 ps
router violations at the     2                     0
end of the ECO
cells placed, cell area      42,375, 7,056 um2     42,710, 7,091 um2
hold cells                   4.97%                 5.42% (3,759 cells)
SLVT cells                   10.10%                10.03%
core_clk at SS               279.6 to 343.3 ps     281.9 to 345.4 ps
power, IR drop               70.7 mW, 2.23%        70.7 mW, 2.23%
DRC stock markers            57,470                57,687
=========================== ===================== =====================

Setup at SS is 17 ps lower than r14's, and r15 has 326 more hold cells.
The 3,522 kept nets that were routed again in round 0 are the likely
cause of both, which was not traced path by path. Both stay inside their
targets.

Not checked
-----------

The sign-off DRC deck ran on 126 of the die's 630 windows. The 166 markers
of ``drt::check_drc`` above were not looked at again on r15's database.
