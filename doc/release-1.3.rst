Release 1.3
===========

Release 1.3 of Daydream-BRG is the layout of run r21, built by ``make
signoff FLOW_CORES=8`` from a fresh clone at commit d76073b, whose
``build/`` was an empty folder, with nothing run by hand in between
(``runs/r21_release13.rst``). It is a full build from synthesis at release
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

The sign-off command's release run on r21's database was made in the
working checkout at commit 5050fdb, so that the locked limits are
compared, with ``signoff run signoff/brg.toml --release -j 6`` and the flow
folder set to r21's. It ended with::

  SIGNOFF PASS brg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock, bench (25.0 s in all), coverage (99.77% of lines, 99.13% of
branches), mutants (28 of 30, 19 of 20) and record passed there. A first
release run, at commit 83d8cde, failed only ``record``, because the
checkout's ``runs/signoff.csv`` still held release 1.1's figures; commit
5050fdb put r21's recorded figures there.

Release 1.3 does not meet one target of the statement of work: the core
clock's insertion delay on the final layout is 351.0 ps at SS against the
350 ps budget (below, Open). Release 1.2 (``doc/release-1.2.rst``), the
TE polarity as an ECO on release 1.1, was not signed off; release 1.3
replaces it.

Contents
--------

``make handoff`` writes the same views as release 1.1 (release 1.1 note,
Contents): the GDS and an abstract LEF, Liberty views at SS, TT and FF with
early views for min paths (one corner a session), the netlists, the SPEF
for each corner, the constraints of func, shift and capture for each
corner, and the pin table. The spare cells are in the GDS, the layout
netlist and the LEF's obstructions; the logical netlist ``brg.v`` holds
them too, with their ties, as cells without a load.

``make handoff`` on r21's final database, with r21's sign-off report, ran
in the run's clone (commit d76073b) and passed every read-back:

.. list-table::
   :header-rows: 1

   * - read-back
     - r21
   * - LEF and GDS (KLayout)
     - same outline (341.28 x 170.64 um) and 203 pins, supply pins on M9,
       obstructions on M1 to M8 only
   * - layout netlist (OpenROAD, linked against the LEFs)
     - 161,952 instances and 44,441 nets, equal to the database's
   * - constraints, func and shift at SS, TT and FF
     - setup and hold WNS equal to the sign-off report's within 0.01 ps
       (func SS: +147.32 and +31.61 ps; shift SS: +4304.63 and +31.61 ps)
   * - constraints, capture at SS, TT and FF
     - equal to the project's session on the database (hold +31.61,
       +17.23 and +10.03 ps)
   * - Liberty views, SS, TT and FF
     - every one of the 198 ports equal to the database within 0.01 ps,
       none better; margins on the arcs of 187 ports
   * - pin table
     - 102 west, 72 east and 27 north pins in the order of ``flow/pins/``

``make pins-table`` wrote ``doc/pins_table.rst`` from the same database
with no change but its header, so the pin order is release 1.1's.

Results
-------

The README's table of targets and results is r21's, with release 1.1
beside it.

================================ ===================== =====================
figure                           release 1.1 (r15)     release 1.3 (r21)
================================ ===================== =====================
setup WNS, func SS / TT / FF     +86.3 / +285.3 /      +147.3 / +297.0 /
                                 +318.4 ps             +335.7 ps
hold WNS, func and shift at FF   +10.0 ps              +10.0 ps
core_clk insertion at SS         281.9 to 345.4 ps     290.3 to 351.0 ps
                                                       (over 350 ps)
cells after synthesis            35,026                35,076
cells placed                     42,710                43,756 (43,076
                                                       without the spares)
hold cells                       5.42%                 5.62%
SLVT cells                       10.03%                12.19%
power, IR drop                   70.7 mW, 2.23%        70.6 mW, 2.23%
router violations                0                     0
================================ ===================== =====================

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
  point (DRT-1231) runs again with that pin's nets reopened, which r21's
  first pass did.
- Own checks: scan-mode timing and the clock report leave out the spare
  flops whose clock a tie of their own group holds low (commits 25b76d9
  and 94c009e, after the run).

Open
----

- The core clock's latest sink, ``u_formatter.word_q[4]``, arrives at
  351.0 ps at SS with the constraints' derates, 1.0 ps over the 350 ps
  budget; TT and FF are within it. The ECO's trim and clock sizing read
  the routed base with 297 clock and entry nets unannotated (their SPEF
  names clash with instance names), so they stopped at 330.0 ps by a
  measure 21 ps early, and no later round sized the clock. The row
  ``own:clock-report:core_clk_insertion_SS`` in ``signoff/pending`` holds
  the figure and the cause. The head's ECO now repeats a fix round with
  clock sizing while the latest sink at SS is over 340 ps; one such round
  on a copy of r21's database gave 333.5 ps (``runs/r22t_clock_trials.rst``),
  but it has not been through a whole build.
- Scan-mode timing and the clock report passed on r21's database only
  with their mended scripts, run after the run ended; in the run itself
  they failed on the spare flops.
- The sign-off DRC deck runs on a sample of the die's windows (126 of
  630).
- What release 1.1 leaves open about the hand-off views stays open: a
  tool that reads the kit's clock-gate views leaves the gated registers
  untimed in shift, one that reads ``brg_CORNER.lib`` without the early
  view reads output hold better than the database, and the Liberty
  margins were fitted under the constraints' board model only.
- The design synthesises to 35,076 cells, not the 50,000 that the
  statement of work expects; the spares are counted apart.
