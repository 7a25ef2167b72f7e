Release 1.4
===========

Release 1.4 of Daydream-BRG adds te_both, configuration bit 36, which makes
either edge of te_in set irq_cause[0] for panels that toggle their
tearing-effect output once a frame (interface specification, Configuration
word and Interrupts; review row R13). It is made in metal and vias only on
release 1.3's layout, with eleven of its spare cells, so none of release
1.3's base masks change. The RTL at the head is release 1.4 (commit
523f90d, the new RTL freeze; the plan, Floorplan and RTL freeze).

The release is the layout of run r25, built by ``make signoff
FLOW_CORES=8`` from a fresh clone at commit e822814, whose ``build/`` was
an empty folder, with nothing run by hand in between
(``runs/r25_release14.rst``). That one command rebuilt release 1.3's layout
from release 1.3's sources (restored in ``build/base`` by a reverse patch
checked against digests), ran release 1.3's timing ECO, applied the
metal-only change with ``make eco2``, signed it off with
``signoff/brg_eco2.toml`` and ran every own check on it. It took 5 h
25 min at 8 threads: 4 h 15 min for release 1.3's layout and timing ECO,
whose final DEFs are byte for byte r23's, and 71 min for the change, its
sign-off and the own checks.

The run gave::

  SIGNOFF PASS brg_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and every own check passed in it: latency, hold-cell area, SLVT share,
four-state reset, scan shift through the eight chains, first-stage scan
enable, scan-mode timing at SS, TT and FF, the clock tree on the final
layout at SS, TT and FF, and the spare groups with the eleven in use as the
patch lists them.

The sign-off command's release run on r25's database was made in the
working checkout at commit 59be3b5, so that the locked limits are
compared, with ``signoff run signoff/brg_eco2.toml --release -j 6`` and the
flow folder set to r25's (02:55 to 03:37 UTC). It ended with::

  SIGNOFF PASS brg_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock, bench (36.5 s of RTL simulation, with ``make handoff`` running
beside it), coverage (99.77% of lines, 99.14% of branches), mutants (28
of 30, 19 of 20; the survivors are mutants 5, 24 and 108, as in release
1.3) and record passed there. The figures in ``runs/signoff.csv`` that the
record compares were written by r25's own run and equal r24's, so no
commit was needed before it.

The change
----------

The logical patch ``eco/eco2/te_both.patch`` is written against release
1.3's synthesis netlist and uses eleven spares. Group ingress1, whose flop
lies 4.5 um from u_status.te_polarity_q, gives the register, its load
decode and the constant that takes bit 36 out of the reserved check.
Group status0, beside irq_cause[0], gives the edge logic. The integration
notes, Using a spare, walk through the change spare by spare.

``make eco2`` applies the patch to release 1.3's final database and routes
the changed nets on M2 to M5 with every other wire kept. Nine masks are
new (M1, V1 to V4, M2 to M5), M1 with the landings of new V1 vias only,
and V0 and everything from V5 up are release 1.3's.

.. list-table::
   :header-rows: 1

   * - goal or frozen item
     - limit
     - r25
   * - cells added, removed, moved, resized
     - at most 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 40
     - 31
   * - base layers, pins, pin order, outline
     - kept
     - 0 changes
   * - V0, V5 to V9, M6 to M9, Pad
     - unchanged
     - 0 changes

The new register u_status.te_both_q is ``spare_ingress1_sdfh_0``, on the
clock net of u_status.te_polarity_q and stitched into scan chain 7, which
now holds 1,259 flops and returns the complement of what is shifted in.

Contents
--------

``make handoff`` writes the same views as release 1.3 (release 1.3 note,
Contents), now from the eco2 database and the ``brg_eco2`` report. The
logical netlist ``brg.v`` holds the eleven used spares as ordinary cells
and the other spares with their ties as cells without a load.

``make handoff`` on r25's final database, with r25's sign-off report,
ran in the run's clone (commit e822814) and passed every read-back:

.. list-table::
   :header-rows: 1

   * - read-back
     - r25
   * - LEF and GDS (KLayout)
     - same outline (341.28 x 170.64 um) and 203 pins, supply pins on M9,
       obstructions on M1 to M8 only
   * - layout netlist (OpenROAD, linked against the LEFs)
     - 162,078 instances and 44,710 nets, equal to the database's
   * - constraints, func and shift at SS, TT and FF
     - setup and hold WNS equal to the sign-off report's within 0.01 ps
       (func SS: +128.90 and +31.61 ps; shift SS: +4316.25 and +31.61 ps)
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

The README's table of targets and results is r25's, with release 1.3
beside it.

================================ ===================== =====================
figure                           release 1.3 (r23)     release 1.4 (r25)
================================ ===================== =====================
setup WNS, func SS / TT / FF     +128.9 / +294.4 /     +128.9 / +294.8 /
                                 +334.2 ps             +333.9 ps
hold WNS, func and shift at FF   +9.8 ps               +9.8 ps
new paths, setup SS / hold FF                          +204.6 / +33.9 ps
core_clk insertion at SS         281.2 to 333.8 ps     281.2 to 333.8 ps
registers, scan flops            10,067                10,068
spares in use                    0 of 680              11 of 680
nets rerouted by the change                            31 (at most 40)
hold cells                       5.97%                 5.97%
SLVT cells                       12.12%                12.12%
power, IR drop                   70.6 mW, 2.23%        70.6 mW, 2.23%
router violations                0                     0
================================ ===================== =====================

The new register's clock arrives 0.3 ps after u_status.te_polarity_q's on
the same leaf at SS and FF, and the new paths' hold and slew are met by
the spares and their wires alone (``runs/r25_release14.rst``, New paths).

Changes since release 1.3
-------------------------

- RTL, reference model, bench and interface specification: te_both at bit
  36, reserved bits from 37 (commit 523f90d).
- ``make eco2`` (``flow/eco2.tcl``, ``flow/eco2_route.tcl``) applies the
  logical patch to release 1.3's final database and routes it in metal
  only. ``make eco2-synth`` applies the same patch to release 1.3's
  synthesis netlist for the equiv check.
- ``signoff/brg_eco2.toml`` signs the change off with a [frozen] table and
  goals; ``signoff/brg.toml`` and ``make signoff-1.3`` keep release 1.3's
  sign-off.
- The flow stages read release 1.3's sources, restored in ``build/base``
  by the reverse patch ``eco/eco2/release-1.3.patch`` and checked against
  release 1.3's digests, so no second RTL tree is kept.
- Own checks: ``make spares`` holds the used spares by the patch's list,
  the hold-cell, SLVT and utilisation reports give them a row of their
  own, and scan shift and scan-mode timing count the used flop as an
  ordinary register.

Open
----

- The ECO's SPEF names and the whole-die route passes stay as in release
  1.3, since no base stage changes in this release. ``make eco2``'s route
  sweeps the whole die for its 30 nets (16.5 min).
- Hold at FF is +9.8 ps, 0.2 ps under the timing ECO's own 10 ps margin,
  as in release 1.3; the sign-off limit (no violation) is met.
- The sign-off DRC deck runs on a sample of the die's windows (126 of
  630).
- What release 1.3 leaves open about the hand-off views stays open.
- The design synthesises to 35,076 cells, not the 50,000 that the
  statement of work expects; the spares are counted apart.
