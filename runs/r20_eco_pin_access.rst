r20: the ECO's pin-access rule on release 1.1's database
========================================================

Run r20 repeats release 1.1's timing ECO on r16's rebuild of release 1.1,
as r17 did, with the rule of commit 36c24b5 in ``flow/eco.tcl``: a kept net
is reopened where its M1, V1 or M2 shapes touch a changed cell's pins or
obstructions, and also where its V1 or M2 shapes come within spacing of one
of the cell's M1 signal pins. r17 had routed only the first clause and
needed all three route passes. The run used r17's clone at commit 330180c
with that one file from 36c24b5, and r16's base results, so ``make eco
FLOW_CORES=6`` ran the ECO stage alone, from 21:05 UTC, on a machine shared
with trial r19t.

::

  [INFO FLW-0892] ECO func: 1329 more nets touch a changed cell or its pin access on M1, V1 or M2
  [INFO FLW-0874] ECO func: 952 cells new, resized or moved; 3170 nets changed, 1329 of them lost their wires
  [INFO FLW-0892] ECO scan: 353 more nets touch a changed cell or its pin access on M1, V1 or M2
  [INFO FLW-0874] ECO scan: 296 cells new, resized or moved; 942 nets changed, 353 of them lost their wires
  [INFO FLW-0875] ECO route pass 1: 3989 nets to route, 39716 nets keep their wires
  [INFO DRT-0199]   Number of violations = 16061.
  [INFO DRT-0199]   Number of violations = 1003.
  [ERROR DRT-1231] Pin u_sigstore.old_q\[17\]$_DFF_P_/SI does not have access point

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (bounding box)
     - r17 (same layer)
     - r20 (same layer and pin access)
   * - kept nets reopened, func / scan
     - 2,598 / 924
     - 12 / 0
     - 1,329 / 353
   * - cells changed, func / scan
     - 952 / 467
     - 952 / 157
     - 952 / 296
   * - nets routed in pass 1
     - 6,075
     - 2,109
     - 3,989
   * - first pass
     - 4 violations left
     - 20 violations left
     - stopped on DRT-1231 in iteration 2; run again with the pin's nets
       reopened, 7 violations left, 0 after pass 2

The stop is not a fault of the rule. The pin's net ``_05202_`` kept its
wires, and the flop sits beside two hold buffers, which is the case that
the sign-off tool's notes describe: the router can stop on a pin of a net
that the ECO did not touch, and routing that net again mends it. r19t
stopped the same way with the bounding-box rule. The stage now retries such
a pass with the pin's net and the nets of the cells beside it reopened
(commit 5b273f0).

The stopped pass was then run again by hand in a folder of its own, from
r20's ``5_eco_scan.odb`` with the head's ``flow/eco_route.tcl`` (commit
5b273f0) and the pin in the access file, as the stage's second attempt
does. It reopened 34 nets around the pin, routed 4,023 nets and went
through the third iteration (16,149, 973, 629, 17, 12, 12, 7 and 7
violations). It ended after 33 minutes of routing, 44 for the pass at 6
threads, with 7 violations left (6 Lef58EolKeepOut and 1
Lef58SpacingEndOfLine), which the stage would give to a second pass::

  [INFO FLW-0882] ECO route pass 1: 0 violations in the pass before, 1 pins without access, 1 nets named, 34 nets reopened with the nets of the cells near them
  [INFO FLW-0881] ECO route pass 1: 7 violations, 4 nets named

So with the pin-access clause the first pass leaves 7 violations, between
r16's 4 and r17's 20. The second pass was run the same way, from the first
pass's database and report. It reopened 57 nets around the 7 markers and
ended clean after 17 minutes of routing, 25 for the pass at 8 threads::

  [INFO FLW-0882] ECO route pass 2: 7 violations in the pass before, 0 pins without access, 4 nets named, 57 nets reopened with the nets of the cells near them
  [INFO FLW-0881] ECO route pass 2: 0 violations, 0 nets named

The first round's route thus took two passes and one retry, against r16's
two passes and r17's three.

Not checked: the rule's setup and hold after its route, the names step,
the final report and the fix rounds, since the passes ran by hand outside
the stage.
