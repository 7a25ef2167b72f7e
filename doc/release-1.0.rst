Release 1.0
===========

Release 1.0 of Daydream-BRG is the routed block of run r09, built by the
flow of commit ab5d91c from the RTL frozen at commit 56a5ee8. It is not
signed off: two targets are still open. The sign-off command's release run
on this database (``signoff run signoff/brg.toml -j 5 --release``) had
passed 23 checks and failed electrical, the open slew item, when the
session ended with DRC and mutants still running, so it cannot give
SIGNOFF PASS and its last line was not recorded.

Contents
--------

``make handoff`` writes the views from the final database into
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``brg.gds``, and the abstract ``brg.lef`` (pins, M1 to M7
       obstructions, supply pins on M9)
   * - timing
     - ``brg_SS.lib``, ``brg_TT.lib``, ``brg_FF.lib`` (func mode, one corner
       a session, no driving cell on the ports)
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

Each view is read back by the tool that uses it, as the integration notes
describe. On r09's database every read-back passed: OpenSTA on the hand-off
netlist, SPEF and constraints gave the database's setup and hold slack to
within 0.01 ps in every mode and corner, the Liberty views met every port
budget (least slack 138.6, 76.6 and 24.4 ps at SS, TT and FF, up to 31.6 ps
better than the database because the views leave out the derates on their
checks), the LEF and GDS agreed on pins and size, and the pins were in the
order of ``flow/pins/``. ``make hold-area`` gives the hold-buffer report
(4.81% of cell area in r09).

Results
-------

The README's table of targets and results is r09's. The design meets setup
and hold in every mode and corner, passes DRC, LVS, IR drop, crossings,
equivalence and gate-level simulation in the sign-off command, and every
own check except the clock-tree report.

Open
----

- Signal slew: 36 pins over 320 ps at SS and 2 at TT, on nets in the SRAM
  channels that the ECO's new route of every net lengthened after they were
  repaired.
- Core clock insertion: 384.3 ps at SS against 350 ps on the final layout.
  The skew (73.9 ps) and the clock-pin slew (40.0 ps at TT) are within
  their limits.

Both are listed in ``signoff/pending`` with their runs.
