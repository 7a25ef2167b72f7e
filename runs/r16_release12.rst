r16: release 1.2, one clean make signoff
========================================

Run r16 is release 1.2's clean run, in two commands in one folder. A
fresh clone of the repository at commit 7fb4f66, with ``build/`` an empty
folder, ran ``make eco FLOW_CORES=8`` (release 1.1's database, 5 h 9 min).
A script that waited for it to end then advanced the clone to commit
ab2ad03, which changes no input of release 1.1's stages, and ran ``make
signoff FLOW_CORES=8``: make redid none of release 1.1's stages and ran the
patched copy and its synthesis, the ECO, the sign-off command with
``signoff/brg_eco1.toml --record`` and every own check. So it is not one
``make signoff`` from an empty folder, but nothing was run by hand in
between, and the second command started from the first one's folder as it
was left. The commit that started the run did not yet hold the ECO, which
was being written while release 1.1 rebuilt.

Release 1.1 rebuilt
-------------------

The rebuild gave release 1.1's layout again, byte for byte: the base
layout's and the ECO's ``6_final.def`` have the same digests as r15's
(``5ff7c204...`` for the ECO's). Its ECO took the same three rounds as
r15's.

The ECO
-------

The ECO took 48 minutes at eight threads: the copy's synthesis (3 min),
the patch and the edit, one route pass over the 438 nets (29 min, 2,469
violations after the first iteration, 0 after the last), the final report
and GDS (7 min), a repair round that changed nothing, and the electrical
check at SS, TT and FF::

  cones.py: 10 changed endpoints, 63 cells to copy, 102 nets of the release reused, 1 new registers
  [INFO FLW-0905] ECO1: 63 cells copied, 1 registers added, 40 dead cells removed
  [INFO FLW-0908] ECO1 edit: 64 cells new or resized, 438 nets changed (220 kept nets over a changed cell), 220 of them lost their wires
  [INFO FLW-0881] ECO route pass 1: 0 violations, 0 nets named
  ECO1 repair round 1: 0 nets lost their wires

Its final ``6_final.def`` has the same digest (``ec4bfb0c...``) as that of
the trial r16t, which ran the same scripts at four threads on r15's
folder, so r16t's release run and hand-off read-backs were made on this
very layout.

Sign-off and own checks
-----------------------

::

  SIGNOFF OPEN brg_eco1 (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

The only item open is equiv's registers, the ``tool:`` row of
``signoff/pending``: 33 register next states (``u_crc.data_term_q[31:0]``
and ``u_formatter.check_term_q[9]``) stay undecided at the check's conflict
limit, because the patched synthesis maps the CRC's XOR trees otherwise
than release 1.1's. ``make equiv-collapse`` collapsed the check's own
remaining miter into BDDs and found every output constant zero, and the
rtl check passed. Every other own check passed too: latency, hold-cell
area, SLVT share, four-state reset, scan shift through the eight chains,
first-stage scan enable, scan-mode timing and the clock tree on the final
layout at SS, TT and FF. ``lock`` is not applicable in a clone without the
lock folder beside it, and ``record`` only wrote its figures.

================================ ============ ===================
figure                           release 1.1  release 1.2
                                 (r15)        (r16)
================================ ============ ===================
cells added, removed, moved      \-           64, 40, 0
nets routed again                \-           476
setup WNS, func SS / TT / FF     +86.3 /      +59.8 / +280.8 /
                                 +285.3 /     +315.2 ps
                                 +318.4 ps
hold WNS, func SS / TT / FF      +33.1 /      +33.1 / +17.5 /
                                 +17.5 /      +10.0 ps
                                 +10.0 ps
hold WNS, shift FF               +10.0 ps     +10.0 ps
cells placed, cell area          42,710,      42,734, 7,093 um2
                                 7,091 um2
hold cells, SLVT share           5.42%,       5.41%, 10.06%
                                 10.03%
core clock at SS                 281.9-345.4  281.9-345.4 ps
                                 ps
power, IR drop                   70.7 mW,     70.7 mW, 2.23%
                                 2.23%
bench, all runs                  33.4 s       32.5 s
================================ ============ ===================

Release run and hand-off
------------------------

The sign-off command's release run on r16's database, in the working
checkout at commit ab2ad03 with the flow folder linked under ``build/``, so
that the locked limits are compared (``signoff run signoff/brg_eco1.toml
--release -j 5``), ended with::

  SIGNOFF FAIL brg_eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Lock, bench (30.7 s in all), coverage (99.2% of lines, 98.0% of branches)
and mutants (28 of 30, 19 of 20) passed. A release run allows no open item,
so the ``tool:`` row fails it.

``make handoff`` on r16's final database with r16's sign-off report passed
every read-back: LEF and GDS, the layout netlist (161,754 instances, 44,009
nets), func and shift timing equal to the report's within 0.01 ps, capture
mode, the Liberty views of all 198 ports and the pin order. ``make
pins-table`` changed only the table's header.

What went unchecked
-------------------

The ECO was written while release 1.1 rebuilt, so the run is two commands
and not one. The router checker's markers were read on r15's database and
counted on r16t's (the same layout as r16's ECO); their boxes on the ECO's
database were not measured in the GDS.

