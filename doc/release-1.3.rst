Release 1.3
===========

Release 1.3 of Daydream-BRG is the layout of run r23, built by ``make
signoff FLOW_CORES=8`` from a fresh clone at commit 72e1db2, whose
``build/`` was an empty folder, with nothing run by hand in between
(``runs/r23_release13.rst``). It is a full build from synthesis at release
1.1's outline, pins and pin order, floorplan, grid and clock plan, with two
changes of content:

- The tearing-effect polarity setting of release 1.2 is in the RTL (the
  RTL freeze moved to commit 6655ab5; the plan, Floorplan and RTL freeze).
  Configuration bits 34 and 35 are ``te_polarity`` and ``te_write``, the
  register is ``u_status.te_polarity_q``, and bits 95:36 stay reserved
  (interface specification, Configuration word and Interrupts; review row
  R12).
- 40 groups of 17 spare cells, 680 cells, for metal-only changes (the
  plan, Spare cells; the integration notes, Spare cells).

The run gave::

  SIGNOFF PASS brg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and every own check passed in it: latency, hold-cell area, SLVT share,
four-state reset, scan shift through the eight chains, first-stage scan
enable, scan-mode timing at SS, TT and FF, the clock tree on the final
layout at SS, TT and FF, and the spare groups.

The sign-off command's release run on r23's database was made in the
working checkout at commit 9eecf3f, so that the locked limits are
compared, with ``signoff run signoff/brg.toml --release -j 6`` and the flow
folder set to r23's. It ended with::

  SIGNOFF PASS brg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock, bench (33.8 s of RTL simulation, with ``make handoff`` running
beside it), coverage (99.77% of lines, 99.13% of branches), mutants (28
of 30, 19 of 20) and record passed there. Commit 9eecf3f put r23's
recorded figures into ``runs/signoff.csv`` before the run.

An earlier build of the same sources, run r21 at commit d76073b
(``runs/r21_release13.rst``), was signed off too but missed the core
clock's insertion budget by 1.0 ps at SS, and two of its own checks
failed on the spare flops; release 1.3 is r23 and not r21. Release 1.2
(``doc/release-1.2.rst``), the TE polarity as an ECO on release 1.1, was
not signed off; release 1.3 replaces it.

Contents
--------

``make handoff`` writes the same views as release 1.1 (release 1.1 note,
Contents): the GDS and an abstract LEF, Liberty views at SS, TT and FF with
early views for min paths (one corner a session), the netlists, the SPEF
for each corner, the constraints of func, shift and capture for each
corner, and the pin table. The spare cells are in the GDS, the layout
netlist and the LEF's obstructions; the logical netlist ``brg.v`` holds
them too, with their ties, as cells without a load.

``make handoff`` on r23's final database, with r23's sign-off report, ran
in the run's clone (commit 72e1db2) and passed every read-back:

.. list-table::
   :header-rows: 1

   * - read-back
     - r23
   * - LEF and GDS (KLayout)
     - same outline (341.28 x 170.64 um) and 203 pins, supply pins on M9,
       obstructions on M1 to M8 only
   * - layout netlist (OpenROAD, linked against the LEFs)
     - 162,078 instances and 44,699 nets, equal to the database's
   * - constraints, func and shift at SS, TT and FF
     - setup and hold WNS equal to the sign-off report's within 0.01 ps
       (func SS: +128.90 and +31.61 ps; shift SS: +4316.19 and +31.61 ps)
   * - constraints, capture at SS, TT and FF
     - equal to the project's session on the database (hold +31.61,
       +17.22 and +9.81 ps)
   * - Liberty views, SS, TT and FF
     - every one of the 198 ports equal to the database within 0.01 ps,
       none better; margins on the arcs of 187 ports
   * - pin table
     - 102 west, 72 east and 27 north pins in the order of ``flow/pins/``

``make pins-table`` wrote ``doc/pins_table.rst`` from the same database
with no change but its header, so the pin order is release 1.1's.

Results
-------

The README's table of targets and results is r23's, with release 1.1
beside it.

================================ ===================== =====================
figure                           release 1.1 (r15)     release 1.3 (r23)
================================ ===================== =====================
setup WNS, func SS / TT / FF     +86.3 / +285.3 /      +128.9 / +294.4 /
                                 +318.4 ps             +334.2 ps
hold WNS, func and shift at FF   +10.0 ps              +9.8 ps
core_clk insertion at SS         281.9 to 345.4 ps     281.2 to 333.8 ps
cells after synthesis            35,026                35,076
cells placed                     42,710                44,014 (43,334
                                                       without the spares)
hold cells                       5.42%                 5.97%
SLVT cells                       10.03%                12.12%
power, IR drop                   70.7 mW, 2.23%        70.6 mW, 2.23%
router violations                0                     0
================================ ===================== =====================

The hold cells rose from r21's 5.62% to 5.97% with the clock fix round:
its clock sizing moved capture clocks of the scan chains, and that round's
hold repair added 252 buffers on scan-in pins (245 shift endpoints, worst
-18.3 ps before repair). Setup at SS is 18.4 ps below r21's for the same
reason: on the worst path the capture clock now arrives 14.5 ps before the
launch clock, against 8 ps in r21 (``runs/r23_release13.rst``).

Changes since release 1.1
-------------------------

- RTL: the TE polarity setting (above).
- Placement: ``flow/spares.tcl`` places the spare groups right after
  global placement, FIRM, with every input on a tie of its own group and
  dont_touch on every spare but the flop. CI's placement check and ``make
  spares`` hold their count, mix, ties, fixed state and reach.
- ECO: a kept net is routed again only where its wires touch a changed
  cell or its pin access (1,611 kept nets reopened in r21's first round;
  3,522 in r15's), and a route pass that stops on a pin without an access
  point (DRT-1231) runs again with that pin's nets reopened, which r23's
  first pass and its fix round's pass both did.
- ECO: a fix round with clock sizing runs while the core clock's latest
  sink at SS is over 340 ps. In r23 the first round left it at 351.0 ps,
  and the fix round sized 10 clock buffers and brought it to 333.8 ps.
- Own checks: scan-mode timing and the clock report leave out the spare
  flops whose clock a tie of their own group holds low (commits 25b76d9
  and 94c009e); r23 ran them as committed.

Open
----

- The ECO's first session still reads the routed base's SPEF with 297
  clock and entry nets unannotated (their SPEF names clash with instance
  names), so its clock sizing stops early; the fix round covers this at a
  cost of about 1.5 hours of run time, but the names are not mended.
- Every ECO route pass still sweeps the whole die (18 to 27 minutes a
  pass in r23), though it reopens only the touched nets.
- The worst hold slack at FF, +9.8 ps on ``u_formatter.word_q[61]``'s
  scan input in func and shift, is 0.2 ps under the 10 ps margin that the
  ECO's hold repair aims at; it is a pass against the sign-off limit (0
  ps).
- The sign-off DRC deck runs on a sample of the die's windows (126 of
  630).
- What release 1.1 leaves open about the hand-off views stays open: a
  tool that reads the kit's clock-gate views leaves the gated registers
  untimed in shift, one that reads ``brg_CORNER.lib`` without the early
  view reads output hold better than the database, and the Liberty
  margins were fitted under the constraints' board model only.
- The design synthesises to 35,076 cells, not the 50,000 that the
  statement of work expects; the spares are counted apart.
