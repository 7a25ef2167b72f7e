r18: ECO route with the kept nets held as special wires
=======================================================

After the main route, the timing ECO (``flow/eco.tcl``) destroys the wires
of the nets it changes, and ``flow/eco_route.tcl`` routes them in a session
of its own with ``detailed_route`` over the whole routed database. Every
kept net still has its wires there, so the router's pin access and its
first two iterations visit every gcell of the die and treat every kept
wire as its own, to check and to rip up. On r16 a pass took 27 minutes
for 85 nets and 53 minutes for 6,075, at eight threads.

We tried the scheme from the sign-off tool's ECO note: route the changed
nets in a scratch session where every kept net is a special net whose
shapes are special wires, then splice the new wires into the real
database. The trial cut the 85-net pass from 27 to 12 minutes at half the
threads, and every kept wire stays exactly as it was. But the router does
not check corner spacing against the held wires, and the spliced result
has corner spacing faults that the router's report does not show, so the
scripts are not committed.

The trial
---------

The pass was split in two sessions. The ECO session did what
``flow/eco_route.tcl`` does up to the route (reopen after a previous pass,
hide the guides of the nets with wires), wrote a scratch database and
started a second ``openroad`` on it with a helper script. The helper:

- removed the cells and supply shapes farther than 10 um from any guide of
  a net to route (on 5 um bins),
- turned every net with wires into a special net: one ``dbSBox`` for each
  segment and via from ``dbWirePathItr``, and one for each patch, which
  that iterator leaves out and which were read from the raw wire data,
- disconnected the pins of those nets, then ran ``detailed_route`` with the
  pass's usual options and report file,
- wrote each routed net's wire as encoder steps (paths, points with their
  junction ids, vias, patches, non-default rules), with the raw wire data.

Back in the ECO session, each wire was rebuilt with ``dbWireEncoder`` and
compared entry by entry with the raw data from the scratch session, before
the usual guide restore, open-net check, antenna check, fillers,
``global_connect`` and ``check_placement``. The kept wires are never loaded
into a router in the ECO session, so they cannot change.

Three things failed on the way:

- With the held nets' pins still connected, the router finished with 0
  violations and then stopped with ``[ERROR DRT-0300] Preferred access
  point is not found`` while writing access points back, because it never
  computes access for pins on special nets.
- Disconnecting the held nets' top-level pins as well crashed the router
  in ``TopLayerBTermHandler::processBTermsAboveTopLayer``, so only the
  cell pins are disconnected.
- ``dbWireDecoder::getRect`` cannot be called from Tcl (its four outputs
  are pointers), so the patches are read with ``dbWire::getData``.

Results
-------

r16's figures are from r16's ECO logs at eight threads. The trial ran at
four threads (``NUM_CORES=4``) on copies of r16's ``5_fix2_scan.odb`` and
``5_eco_scan.odb``, in scratch work folders ``fix2`` and ``scan`` with
``FLOW_VARIANT=eco``, while two other builds loaded the machine with 14
threads (load average 17 to 30 on 15 cores). CPU time is the fairer
figure.

============================== ============== ============== ============== ==============
pass                           r16, 85 nets   r18, 85 nets   r16, 6,075     r18, 6,075
============================== ============== ============== ============== ==============
threads                        8              4              8              4
pin access (min)               5.2            2.7            5.8            11.6
iteration 0 (min)              8.9            1.9            16.0           17.0
iteration 1 (min)              9.8            2.6            14.6           15.2
router, all (min)              20.5           7.2            46.2           59.8
router CPU (h:min)             2:29           0:25           5:09           3:44
whole pass (min)               26.8           11.6           53.1           73.4
violations after pass          0              0              4              31
kept wires changed             1 of 43,861    0 of 43,861    not measured   0 of 37,801
============================== ============== ============== ============== ==============

The r16 pass times run from the end of the scan session's log to the end
of the route log. r16's 6,075-net pass needed a second pass of 29.5
minutes for its 4 violations.

The 85-net pass in the trial::

  [INFO FLW-0875] ECO route pass 1: 85 nets to route, 43861 nets keep their wires
  [INFO FLW-0903] ECO route scratch: 678 bins around the routed nets, 26836 cells and 83960 supply shapes outside them removed
  [INFO FLW-0895] ECO route scratch: 43861 nets held as 412979 special shapes
  [INFO DRT-0199]   Number of violations = 518.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0881] ECO route pass 1: 0 violations, 0 nets named
  [INFO FLW-0902] ECO route pass 1: 85 routed nets spliced in

On the 6,075-net input the scratch session removed only 317 cells, since
the routed nets reach nearly every bin, and pin access took as much CPU
time as r16's (43 min against 45 min). The router could not move the held
wires, so it converged more slowly and stopped with more violations than
r16's pass (iterations 0 to 3: 13,216, 3,126, 2,339, 229 against 22,909,
1,531, 978, 104)::

  [INFO FLW-0875] ECO route pass 1: 6075 nets to route, 37801 nets keep their wires
  [INFO FLW-0903] ECO route scratch: 2228 bins around the routed nets, 317 cells and 12470 supply shapes outside them removed
  [INFO FLW-0895] ECO route scratch: 37801 nets held as 661506 special shapes
  [INFO FLW-0881] ECO route pass 1: 31 violations, 21 nets named
  [INFO FLW-0902] ECO route pass 1: 6075 routed nets spliced in

The 31 are 18 Lef58EolKeepOut, 6 Metal Spacing, 4 Short and 3
Lef58SpacingEndOfLine. The second pass that the flow would run next was
not run, for lack of time.

In the 85-net pass the first iterations still cover the whole die, but in
a gcell with nothing to route they now cost little. Removing the cells and
supply shapes away from the routed nets did not shorten them (7.2 min for
the router with it, 7.1 min without it, in a run that stopped on
DRT-0300).

Kept wires were compared by dumping every signal net's raw wire (opcodes
and data) from the input and the output database. In the trial's outputs
all 43,861 and all 37,801 kept wires are identical, every routed net has
wires, and no net with two pins or more is without wires. The antenna
check found no violation in either. In r16's output of the 85-net input,
``_06935_`` had been rerouted and the other 43,860 kept wires were
identical.

The fault
---------

``drt::check_drc`` over the whole die (two threads, 7 to 8 minutes here)
on r16's output of the 85-net input gave 194 markers, every one within 34
nm of a tile margin, the checker artefacts described in
r16_router_markers. On the trial's output it gave the same 194 and 24
more, all Corner Spacing, none within 160 nm of a tile margin. 19 of them
name one of the 85 routed nets and a kept net. For example::

  violation type: Corner Spacing
    srcs: net:_06501_ net:net4460
    bbox = (38.2910, 52.7760) - (38.2940, 52.7940) on Layer M2

The box is the corner-to-corner gap, 3 by 18 nm, under the 20 nm corner
spacing of M2 in the technology LEF. It lies at a VIA23 of the kept net
_06501_ and a VIA12 of the routed net4460. The same check on the trial's
output with the kept nets turned into special wires, as the scratch
session held them, reported no marker at all. So the router, like its
checker, does not check corner spacing between its own wires and special
wires, and its report of 0 violations held only for the rules that it
does check against them. The other five new markers
name two kept nets each, whose wires are identical in both outputs. We
did not find why the check reports them on one output only.

The 6,075-net output shows the same fault at scale. The whole-die check
(three threads, 4.7 minutes) gave 1,099 markers, 801 of them Corner
Spacing naming a routed net, 762 of those away from every tile margin.
796 of the 801 pair a routed net with a held one, and only 5 pair two
routed nets. The check also gives 4 shorts, as many as the router's
report.

What was not done
-----------------

- A fix was not tried. The held wires would have to be checked with the
  full checker after the splice, and the nets of each marker routed again
  in the next pass. That adds a whole-die check to every pass, and the
  next pass would hold the other kept wires in the same way, so
  convergence is not known.
- Setup at SS and hold at FF on the trial's outputs were not extracted or
  compared.
- The trial's scripts differ from those of the 85-net figures in two later
  changes: the scratch database is deleted after the pass, and a routed
  net's non-default rule is carried over by name and layer. The 6,075-net
  input has 11 nets with the clock_trunk rule among those to route, which
  the earlier version could not write out, so its first run on that input
  was stopped in pin access and started again.
