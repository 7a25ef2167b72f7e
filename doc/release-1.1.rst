Release 1.1
===========

Release 1.1 of Daydream-BRG is the signed-off block of run r15, built by
``make signoff FLOW_CORES=8`` from a fresh clone at commit 4f94f90, whose
``build/`` was an empty folder, from the RTL frozen at commit 56a5ee8. The
run gave SIGNOFF PASS (27 checks pass; lock, frozen, antenna, rebuilt,
levels and faults not applicable), and every own check passed
(``runs/r15_release.rst``).

The sign-off command's release run on that database was made in the
working checkout at commit d53d3c8, so that the locked limits are
compared, with ``signoff run signoff/brg.toml --release -j 6`` and the flow
folder set to r15's. It also ran the drop run's new cases on the RTL and on
r15's netlists. It ended with:

::

  SIGNOFF PASS brg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 (``doc/release-1.0.rst``) was r09's layout, which was not
signed off.

Contents
--------

``make handoff`` writes the views from the final database into
``build/handoff/`` and reads each one back with the tool that uses it, as
the integration notes describe (Hand-off views).

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``brg.gds``, and the abstract ``brg.lef`` (pins, obstructions on M1
       to M7 and under the M8 straps, supply pins on M9)
   * - timing
     - ``brg_SS.lib``, ``brg_TT.lib``, ``brg_FF.lib`` for max paths and
       ``brg_SS_early.lib``, ``brg_TT_early.lib``, ``brg_FF_early.lib`` for
       min paths, func mode, one corner a session, with the derates'
       margin on every port's arcs
   * - netlists
     - ``brg.v`` (no physical-only cells) and ``brg_layout.v`` (every cell,
       with supplies)
   * - parasitics
     - ``brg_SS.spef``, ``brg_TT.spef``, ``brg_FF.spef``
   * - constraints
     - func, shift and capture for each corner, with the port delays
       resolved against the final tree and a reason on every exception
   * - pin order
     - ``doc/pins_table.rst``

``make handoff BUILD=`` (r15's build folder) on r15's final database, in
the working checkout, passed every read-back:

.. list-table::
   :header-rows: 1

   * - read-back
     - r15
   * - LEF and GDS (KLayout)
     - same outline (341.28 x 170.64 um) and 203 pins, supply pins on M9,
       obstructions on M1 to M8 only
   * - layout netlist (OpenROAD, linked against the LEFs)
     - 161,728 instances and 43,985 nets, equal to the database's
   * - constraints, func and shift at SS, TT and FF
     - setup and hold WNS equal to the sign-off report's within 0.01 ps
       (func SS: +86.28 and +33.06 ps; shift SS: +4351.71 and +24.18 ps)
   * - constraints, capture at SS, TT and FF
     - equal to the project's session on the database (hold +20.98,
       +17.46 and +10.05 ps)
   * - Liberty views, SS, TT and FF
     - every one of the 198 ports equal to the database within 0.01 ps,
       none better
   * - pin table
     - 102 west, 72 east and 27 north pins in the order of ``flow/pins/``

``make pins-table`` wrote ``doc/pins_table.rst`` from the same database,
and ``make hold-area`` (in the run's own checks) gives 5.42% of cell area
in hold cells, 3,759 cells, by the three hold risks:

=========================================== ====== ============== ==============
hold risk                                    cells  area (um2)     share of cell
                                                                   area
=========================================== ====== ============== ==============
band buses (fakeram7_256x256 inputs)         2,492  254.33         3.59%
ingress FIFO (fakeregfile_64x64 inputs)      110    11.23          0.16%
scan-in (SI pins, lockup latch D pins)       763    77.81          1.10%
remainder                                    394    40.21          0.57%
=========================================== ====== ============== ==============

Results
-------

The README's table of targets and results is r15's. Setup is +86.3 ps at SS in func, hold is +10.0 ps at
FF in both modes, the core clock's insertion on the final layout is 281.9
to 345.4 ps at SS against the 350 ps budget, the hold cells take 5.42% of
cell area, and the static IR drop is 2.23%. The ECO's last route pass left
no router violation. The sign-off DRC deck passed on 126 of the die's 630
windows, and LVS passed.

Changes since release 1.0
-------------------------

- The ECO repairs slew by sizing drivers on the extracted wires, in both
  of its sessions, and sizes the latest branch's clock buffers after the
  delay chain trim, so the core tree meets its 350 ps insertion budget on
  the final layout.
- The ECO's route runs each pass in a session of its own and routes again
  every net whose kept wires cross a changed cell. The stage fails when its
  last pass leaves a router violation. r15's last route pass left none.
- The hand-off views time as sign-off does: shift constraints that let the
  clock through the clock gates, Liberty views that are never optimistic
  against the database, a LEF without front-end layers and a layout netlist
  read back against the database.
- The drop run of the testbench places a band's late done report from 4
  cycles before to 8 cycles after the drop of the next band of its buffer.
  The design passed every case.

Open
----

- The sign-off DRC deck runs on a sample of the die's windows (126 of
  630).
- OpenROAD's ``drt::check_drc`` on a freshly loaded database reports 166
  markers on r14's routed base, whose detailed route had ended with none.
  Most lie beside the SRAM macros. They were not diagnosed, and the check
  was not run on r15.
- A tool that reads the kit's clock-gate views leaves the gated registers
  untimed in shift, and a tool that reads ``brg_CORNER.lib`` without the
  early view reads output hold better than the database. The margins on
  the Liberty arcs were fitted under the constraints' board model (BUFx4
  driver, 4 fF load) only.
- The design synthesises to 35,026 cells, not the 50,000 that the
  statement of work expects.
- The bench took 33.4 s in all in the release run, but 37 to 41 s on a
  loaded machine, against the 40 s that the sign-off command asks for.
