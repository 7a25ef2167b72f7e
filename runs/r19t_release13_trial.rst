r19t: trial build of release 1.3
================================

Run r19t is the first full build of release 1.3's sources: the TE polarity
in the RTL (commit 6655ab5) and the spare cell groups placed by
``flow/spares.tcl``. It ran ``make signoff FLOW_CORES=8`` in a fresh clone
with an empty ``build/`` folder, as a trial and not as the release run. Its
purpose was to take the spares through every stage and to find what the
release run would meet.

The clone started twice before the run that counts. The first start stopped
at the placement hook, since ORFS sources a hook inside a procedure and the
stage's procedures did not find its variables (fixed in e9beada). The
second was stopped by hand during global route, because its placed database
showed 1,280 spare supply pins unconnected: ``global_connect`` skips
dont_touch cells, so the stage now connects supplies first (242d249). The
run recorded here started at 18:51 UTC from commit 242d249, reusing the
synthesis of the first start (the RTL and its settings were the same). The
ECO stage of commit 242d249 still has the bounding-box rule for kept nets
(run r17 changed it later).

Placement and spares
--------------------

::

  [INFO FLW-0954] spares: 680 cells in 40 groups of 17, 10 beside macros; unit groups ingress 2 (1322 cells), pack 2 (2506 cells), crc 2 (1191 cells), sigstore 8 (11821 cells), band_buffer 6 (7746 cells), window 3 (2516 cells), formatter 3 (3040 cells), egress 3 (3742 cells), status 1 (0 cells)
  [INFO FLW-0844] Stitched 10067 scan flops into 8 chains with 2 lockup latches.

The status unit's registers lie in bins that other units hold, so it counts
no cells of its own and gets its one group by the minimum rule. On the
placed database the CI checks passed (``check_setup: 40 spare flop clock
pins tied low, left out``, ``CI: constraints, placement and supplies
pass``), and so did ``scripts/check_spares.tcl`` (``CHECK_SPARES PASS: 680
cells in 40 groups``) and ``scripts/check_floorplan.tcl`` (10,067 of 10,067
scan flops on the chains). Detailed placement legalised around the FIRM
spares.

Clock tree and route
--------------------

The tree stage gave core_clk 332.5 to 385.4 ps at SS on placement
estimates, as in r15, before the ECO's chain trim. Global route ended
without overflow (496,533 um), and detailed route with 0 violations after
61.6 minutes.

Setup on the routed base
------------------------

At the start of the ECO the worst core_clk setup slack at SS was +13.9 ps,
against +102.3 ps on r16's base. The path is the same family in both, the
signature store's write data for the sig banks, selected by a count
register::

  r16:  u_sigstore.count_q[3] QN, fanout 1, into place4807 (BUFx6f)        109.6 ps
  r19t: u_sigstore.count_q[0] QN, fanout 20, 20.0 fF, 254 ps slew, 164 ps   13.9 ps
        then place4400 (BUFx2_L) driving 46 loads, 138 ps

The count register's output is no longer buffered, and a BUFx2 drives 46
loads. repair_design keeps slew within its margin and repair_timing after
the tree acts only on negative slack, and the tree stage read this path at
+76 ps. The synthesis of the new RTL maps the signature logic differently
(35,076 cells, as the patched copy of release 1.2), so this is a netlist
difference, not an effect of the spares. The ECO's func session repaired
the path: ``worst slack max 91.44`` before its route.

Sign-off items that the spares could raise
------------------------------------------

On the routed base, with the nets that share an instance's name renamed as
the ECO's ``flow/eco_names.tcl`` does, ``signoff run signoff/brg.toml
--only structure,equiv,rtl,crossings`` passed structure (7 of 7), equiv (6 of
6) and rtl (7 of 7) with the spares and no [[allow]] entry. Crossings failed
once, because chain 7 now ends on ``u_dsi_reset_sync.sync_q`` and not on
``u_egress.done_toggle_q``, which the scan_out entry named. With the entry
changed (2b4dc25), crossings passed. The early run on the placed database
passed constrained, so the sign-off timer does not count the spare flops'
tied clock pins as unclocked.

ECO
---

The ECO of commit 242d249 trimmed 5 of 295 delay chain buffers (latest sink
behind a chain 346.9 ps at SS before, about 333.1 ps after) and resized one
clock buffer. Its func session changed 891 cells and its scan session 363,
and the bounding-box rule reopened 2,775 and 898 kept nets. The first route
pass had 5,916 nets to route. It stopped in the router's third iteration,
48 minutes in::

  [INFO DRT-0199]   Number of violations = 22449.
  [INFO DRT-0199]   Number of violations = 1239.
  [INFO DRT-0195] Start 2nd optimization iteration.
  [ERROR DRT-1231] Pin u_sigstore.old_q\[413\]$_DFF_P_/SI does not have access point

``make signoff`` failed there, 2 h 33 min after its start, and no ECO
database, sign-off run or own check followed. The same stop came in run r20
(release 1.1's database, the head's ECO rule) at ``u_sigstore.old_q[17]``
SI, whose net ``_05202_`` kept its wires and sits beside two hold buffers.
The sign-off tool's notes describe the case: the pin belongs to a net that
the ECO did not touch, and routing that net again mends it. Since commit
5b273f0 the stage runs such a pass again with the pin's net and the nets of
the cells beside it reopened (``tests/negative/eco_access.sh``).

To see the retry on the real case, the stopped pass was run again by hand
in a folder of its own (``/var/cache`` scratch, not r19t's build), from
r19t's ``5_eco_scan.odb`` with the head's ``flow/eco_route.tcl`` and the
pin named in the access file, as the stage's second attempt does::

  [INFO FLW-0882] ECO route pass 1: 0 violations in the pass before, 1 pins without access, 1 nets named, 33 nets reopened with the nets of the cells near them
  [INFO FLW-0875] ECO route pass 1: 5949 nets to route, 37817 nets keep their wires
  [INFO FLW-0881] ECO route pass 1: 0 violations, 0 nets named

The router went through its third iteration this time (22,362, 1,241, 887,
8, 1, 1 and 0 violations) and ended clean after 28 minutes, 43 minutes for
the whole pass at 8 threads. The rest of r19t's ECO was not run.

What failed or was not checked
------------------------------

- The ECO did not finish, so r19t has no final layout, sign-off verdict,
  own checks or hand-off views.
- The third start reused the floorplan of the second, so make ran the
  placement steps one by one and not in one session with the floorplan.
  The placement differs from a fresh build's: CI's placement of the same
  inputs (commit 6ffb36d) has 36,009 cells of the core class against
  r19t's 36,020, and some unit groups of spares stand elsewhere. Chain 7
  ends on ``u_dsi_reset_sync.sync_q`` in both.
- The sign-off run on the routed base (``-D variant=base``) failed what the
  ECO is there to mend (slew at 255 pins at SS, hold at up to 11 endpoints,
  279 nets without parasitics around the clock entry buffers) and could
  not read its own netlist in power, ir, structure, equiv, rtl and
  crossings, because a net and a cell shared the name ``clock_delay_1``
  (the ECO renames such nets). Those four logic checks were therefore run
  on a copy with the nets renamed, as above. DRC (126 of 630 windows) and
  LVS passed on the base.
- The routed base's setup figure comes from our own OpenSTA session with
  ``constraints/brg_func.sdc`` and the flow's SPEF at SS, the same session
  that reads r16's base as +102.3 ps, which is also the flow's own figure
  at the start of r16's ECO.
