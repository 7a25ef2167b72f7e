Release 1.5
===========

Release 1.5 of Daydream-BRG mends how a band is judged against done
reports and how a core reset's flush wait treats bands, and bounds the
clock crossings. These are RTL changes, so release 1.5 is a new layout
built by make from rtl/, with te_both in its own logic and every spare cell
unused. The RTL is frozen at commit dea5ddf (the plan, Floorplan and RTL
freeze).

The release is the layout of run r28, built by ``make signoff
FLOW_CORES=12`` from a fresh clone at commit dea5ddf, whose ``build/`` was
an empty folder, in 3 h 11 min (``runs/r28_release15.rst``). That run's
own sign-off failed crossings, because its chain-7 entry named the last
flop of an earlier placement, and its four-state reset check did not build
under Icarus, which rejects two wires used before their declarations.
Commit 9796c16 mends both. Its synthesis netlist is r28's but for source
attributes, so r28's database stands for it. Run r29 then ran ``make
signoff FLOW_CORES=12`` from an empty folder at commit e17fa86, whose flow
inputs are those of 9796c16. It passed its own sign-off and every own
check, and every figure that the sign-off records equals r28's
(``runs/r29_rebuild.rst``).

The release run was made in the working checkout at commit 9796c16 on
r28's database, so that the locked limits are compared, with ``signoff run
signoff/brg.toml --release``. It ended with::

  SIGNOFF PASS brg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``make own-checks`` on the same database passed every check: latency,
hold-cell area, SLVT share, four-state reset, scan shift through the eight
chains, first-stage scan enable, scan-mode timing and the clock tree at SS,
TT and FF, and the spare groups. A second release run, at commit 8ededbe
on r29's database, with the bench's ingress FIFO overflow steps, ended the
same way.

Changes since release 1.4
-------------------------

- A band is compared with the signatures stored when it completes. A
  write-back of its row after its fetch shifts into the fetched copy, an
  accepted report's hold register stands in until its write-back ends,
  and valid-bit changes of the last cycles are applied. A band whose row
  still has a burst waiting for its done report is judged invalid and sent
  whole (review rows V2 and V3).
- A pending signature write-back starts only in a cycle in which its hold
  register is not reloaded and the configuration does not change, so a
  report accepted in the next band's judgement cycle no longer stores that
  band's signatures (V6).
- Only a DSI reset's flush retires held bands. Bands that complete during
  a core reset's flush wait are sent after the acknowledge or dropped by
  the usual rule (V4).
- Every core_clk pointer and handshake crossing into pix_clk and dsi_clk
  is bounded by 900 ps, and the egress write pointer returns to zero a
  cycle before the flush request falls (V5).
- The bench has a test for each mend, failing on the RTL before it
  (verification, Done reports and the judgement), and ``make latency``
  bounds the two crossings' latency.
- The flow builds rtl/ again and fixes the die at release 1.1's outline.
  Release 1.4's metal-only stage stays in the tree, outside the build, and
  ``make signoff`` at commit e822814 runs it.
- The interface specification states the mended judgement, the flush wait,
  the crossings' latency and the DSI reset's treatment of clean bands.
  The integration notes list the 34 synchroniser first stages that ATPG
  must mask in capture.

Contents
--------

``make handoff`` writes the same views as release 1.4 (release 1.3 note,
Contents), from the timing ECO's database and the ``brg`` report. The
logical netlist ``brg.v`` holds the 680 spares with their ties as cells
without a load.

``make handoff`` on r28's final database, with the release run's report,
ran in the working checkout at commit 9796c16 and passed every read-back:

.. list-table::
   :header-rows: 1

   * - read-back
     - r28
   * - LEF and GDS (KLayout)
     - same outline (341.28 x 170.64 um) and 203 pins, supply pins on M9,
       obstructions on M1 to M8 only
   * - layout netlist (OpenROAD, linked against the LEFs)
     - 165,293 instances and 46,549 nets, equal to the database's
   * - constraints, func and shift at SS, TT and FF
     - setup and hold WNS equal to the sign-off report's within 0.01 ps
       (func SS: +4.31 and +32.69 ps; shift SS: +4439.41 and +32.69 ps)
   * - constraints, capture at SS, TT and FF
     - equal to the project's session on the database within 0.01 ps
       (hold +32.69, +16.94 and +8.85 ps)
   * - Liberty views, SS, TT and FF
     - every one of the 198 ports equal to the database within 0.01 ps,
       none better; margins on the arcs of 187 ports
   * - pin table
     - 102 west, 72 east and 27 north pins in the order of ``flow/pins/``

``make pins-table`` wrote ``doc/pins_table.rst`` from the same database
with no change but its header, so the pin order is release 1.1's.

Results
-------

The README's table of targets and results is r28's, with release 1.4
beside it.

================================ ===================== =====================
figure                           release 1.4 (r25)     release 1.5 (r28)
================================ ===================== =====================
setup WNS, func SS / TT / FF     +128.9 / +294.8 /     +4.3 / +251.5 /
                                 +333.9 ps             +332.6 ps
hold WNS, func SS / TT / FF      +31.6 / +17.2 /       +32.7 / +16.9 /
                                 +9.8 ps               +9.7 ps
core_clk insertion at SS         281.2 to 333.8 ps     272.6 to 333.1 ps
cells after synthesis, placed    35,087, 44,014        37,216, 45,888
registers, scan flops            10,068                10,074
spares in use                    11 of 680             0 of 680
hold cells                       5.97%                 6.04%
SLVT cells                       12.12%                11.59%
power, IR drop                   70.6 mW, 2.23%        70.7 mW, 2.22%
router violations                0                     0
================================ ===================== =====================

Open
----

- Setup at SS is met by only 4.3 ps, on a path through eight buffers that
  the timing ECO's slew repair stacked at one driver (about 270 ps). The
  repair is not mended.
- The timing ECO's first session still reads the base's SPEF with clock
  nets unannotated, so a fix round follows, and every ECO route pass
  sweeps the whole die.
- Hold at FF is +8.9 ps in shift, under the ECO's own 10 ps margin; the
  sign-off limit (no violation) is met.
- Scan capture is timed with the synchroniser first stages masked. No
  ATPG was run.
- The sign-off DRC deck runs on a sample of the die's windows (126 of
  630).
- What release 1.3 leaves open about the hand-off views stays open.
- The design synthesises to 37,216 cells, not the 50,000 that the
  statement of work expects; the spares are counted apart.
