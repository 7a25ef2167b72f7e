r16t: the TE polarity ECO on release 1.1's database
===================================================

We ran the release 1.2 ECO once on release 1.1's final database, to try the
scripts before the clean run. The input was r15's build folder, copied to a
scratch folder with its stamps, so ``make eco1`` found every release stage
current and ran only the ECO (commit 6cfd5dc's scripts, four threads, on a
machine that was also running the clean rebuild). The sign-off run that
followed used ``signoff/brg_eco1.toml`` in the working checkout with the
flow folder set to the scratch one (``-j 6 --record``).

The patch
---------

``eco/eco1/cones.py`` compared the release's synthesis with the patched
copy's. ABC gave 4,489 endpoints outside the fan-out of ``capture_q[34]``,
``capture_q[35]`` and the new polarity register other gates, and those
were kept. Of the 12 endpoints in that fan-out, 10 differ::

  cones.py: 12 endpoints in the sources' fan-out, 4489 outside it mapped otherwise by ABC and kept
  cones.py: 10 changed endpoints, 63 cells to copy, 102 nets of the release reused, 1 new registers

A first try reused release nets by their driver's name alone and stopped on
``_30183_``, a synthesis gate that the flow's repairs had removed
(FLW-0901). The script now reuses a net only where the final database
still holds its driver in the same function.

The edit added 63 cells and the register, and removed 40 gates of the old
cones, hold buffers among them. The register went into chain 7, between
``u_ingress.cfg_clear[2]`` and ``u_ingress.size_pending_q``, 4.8 um from
the latter. The chains had 1,259, 1,259 and six times 1,258 flops, so they
stay within one flop of each other. Legalising moved the new cells by 5.9
um at most, with every other cell locked. 438 nets were left to route,
220 of them kept nets whose wires crossed a new cell on M1 to M3.

Route and repair
----------------

The release's route stage routed the 438 nets in one pass (8 router
iterations, 2,469 violations after the first, 0 after the last, 70 minutes
in all at four threads). The repair round found nothing to change on the
extraction of that layout::

  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.
  [INFO FLW-0887] ECO slew: 0 drivers resized, 0 buffers inserted; 0 pins over 290 ps left
  [INFO FLW-0908] ECO1 repair: 0 cells new or resized, 0 nets changed (0 kept nets over a changed cell), 0 of them lost their wires

The electrical check passed at SS, TT and FF. The same repair session on
release 1.1's own database changed nothing either. The release's own ECO
script, run there as a trial, found four slew pins on its estimates and
then stopped in its second ``repair_design`` (RSZ-0074, a net whose global
route guides no longer reach its pins), which is why the ECO's repair leaves
``repair_design`` out.

Sign-off
--------

``SIGNOFF FAIL brg_eco1 (not signed off): 28 passed; failed: equiv``

Every other check passed: bench, gate simulation, rtl, structure,
crossings, frozen, goals, placement, routing, DRC, LVS, power, IR drop and
all timing checks. The equiv check left 33 register next states undecided,
``u_crc.data_term_q[31:0]`` and ``u_formatter.check_term_q[9]``. Their cones
are unchanged by the patch, but the patched synthesis maps the CRC's XOR
trees otherwise than release 1.1's, and the check's SAT engine (``&fraig -x
-C 50000; &sat -a -z -C 50000``) gives up on such parity cones. A run at
patience 40 used the same limits. The check's own remaining miter,
collapsed into BDDs (``scripts/equiv_collapse.sh``), gives all 10,032
outputs constant zero, so the registers are equal. The item stands in
``signoff/pending`` as a ``tool:`` row, with ``make equiv-collapse`` among
the own checks.

================================ ============ ============
figure                           release 1.1  r16t
                                 (r15)
================================ ============ ============
setup WNS, func SS               +86.3 ps     +59.8 ps
hold WNS, func FF                +10.0 ps     +10.0 ps
hold WNS, shift FF               +10.0 ps     +10.0 ps
cells placed                     42,710       42,734
cell area                        7,091 um2    7,093 um2
cells added, removed, moved      \-           64, 40, 0
nets routed again                \-           476
router violations                0            0
power on the workload            70.7 mW      70.7 mW
IR drop                          2.23%        2.23%
bench, all runs                  33.4 s       35.8 s
coverage, lines and branches     99.2/98.0%   99.2/98.0%
================================ ============ ============

The release run on the same database, in the working checkout so that the
locked limits are compared (``signoff run signoff/brg_eco1.toml --release
-j 6`` with the flow folder linked under ``build/``), ended with::

  SIGNOFF FAIL brg_eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Lock, coverage (99.2% of lines, 98.0% of branches) and mutants passed
there, and the rtl check rests 95 of 32,776 compare points, the same CRC
registers among them, on 20,000 random cycles. A release run allows no
pending row, so the tool row fails it.

The worst setup path now runs from ``u_ingress.capture_q[4]`` through the
copied size and reserved-bit decode into ``cfg_enable_write``. Every own
check passed on this database: latency, hold-cell area, SLVT share,
four-state reset, scan shift through the eight chains (1,459 shift
cycles), first-stage scan enable, scan-mode timing and the clock tree on
the final layout at SS, TT and FF.
