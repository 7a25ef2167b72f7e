r21: release 1.3, one clean make signoff
========================================

Run r21 is release 1.3's build: ``make signoff FLOW_CORES=8`` in a fresh
clone of the repository at commit d76073b, whose ``build/`` was a link to
an empty folder, started at 23:50:57 UTC and ended at 03:26 UTC (3 h 35
min). Nothing was run by hand in between. Its sources are release 1.1's
outline, pins and pin order, floorplan, grid and clock plan, with the TE
polarity in the RTL (commit 6655ab5) and the 40 spare cell groups.

The run gave SIGNOFF PASS. Of the own checks, latency, hold-cell area,
SLVT share, four-state reset, scan shift, first-stage scan enable and the
spare groups passed; scan-mode timing and the clock report failed, both
because their scripts counted the 40 spare flops, whose clock pins the
spares' own ties hold low, as registers without a clock. The two scripts
were mended after the run (commits 25b76d9 and 94c009e, each with a
negative test) and run again on r21's final database: scan-mode timing
passes at SS, TT and FF, and the clock report then shows one figure over
its limit, the core clock's latest sink at 351.0 ps at SS against the 350
ps budget (below, Clock insertion). That miss stays open.

Timeline
--------

=========================== ============ ===============================
stage                       ended (UTC)  notes
=========================== ============ ===============================
synthesis and scan swap     23:53:55     35,076 cells, 10,067 scan flops
floorplan and placement     23:59:00     680 spare cells in 40 groups,
                                         8 chains of 1,258 to 1,259 flops,
                                         2 lockup latches
clock tree                  00:06:19
global route                00:17:32     no overflow
detailed route              01:03:48     0 violations after 7 iterations
final report, GDS           01:09:22
ECO, round 0                02:21        1 h 12 min, route pass 1 run
                                         twice (DRT-1231, below)
ECO, fix round 1            02:57        slew at 3 pins at SS
sign-off (--record)         03:17        SIGNOFF PASS, 1,136 s
own checks                  03:26
=========================== ============ ===============================

Placement and spares
--------------------

The placement hook placed the 40 groups as planned; ``make spares`` on
the final database passed (``CHECK_SPARES PASS: 680 cells in 40 groups``),
with every group within 10 um of what it serves. Detailed placement,
repair and the ECO legalised around the FIRM spares. The groups stand
where the plan puts them (``runs/spares.png``, drawn from r21's final
database); the unit groups differ from trial r19t's by a few um, as
r19t's placement was not a fresh one.

The ECO
-------

At the start of the ECO the flow's own worst setup slack at SS was +86.2
ps (r16's base: +102.3 ps; trial r19t's: +13.9 ps), so the unbuffered
signature-store select of r19t did not come back.

=============================== ===================== =====================
ECO figure                      r15 (release 1.1)     r21 (release 1.3)
=============================== ===================== =====================
delay chain buffers removed     \-                    6 of 293
clock buffers resized           \-                    2 (to BUFx12f)
cells changed, round 0          952 func + 467 scan   966 func + 208 scan
kept nets reopened, round 0     2,598 + 924           1,356 + 255
nets in the first route pass    6,075                 3,761, then 3,793
route passes, round 0           2 (4, then 0          1, run twice: stopped
                                violations)           on DRT-1231, then 0
fix rounds                      2                     1 (6 drivers resized,
                                                      1 buffer; 189 nets)
ECO time                        3 h 43 min            1 h 48 min
=============================== ===================== =====================

The rule that reopens a kept net only where its wires touch a changed
cell or its pin access reopened 1,611 kept nets in round 0, against the
3,522 that the older rule reopened in r15 (a different netlist; on r15's
own database, run r20 measured 1,329 + 353 against 2,598 + 924).

The first route pass stopped in its second iteration (16,179 then 964
violations) on::

  [ERROR DRT-1231] Pin u_sigstore.u_sig_bank0.write_data_q\[147\]$_DFF_P_/SE does not have access point

and the stage ran it again, as it is written to, with that pin's net and
the nets of the cells beside it reopened::

  ECO route: pass 1 stopped on DRT-1231, again with 1 pins' nets reopened
  [INFO FLW-0882] ECO route pass 1: 0 violations in the pass before, 1 pins without access, 1 nets named, 32 nets reopened with the nets of the cells near them
  [INFO FLW-0875] ECO route pass 1: 3793 nets to route, 40564 nets keep their wires
  [INFO FLW-0881] ECO route pass 1: 0 violations, 0 nets named

(16,269, 948, 620, 18, 5, 5 and 0 violations; 30 minutes.) The final
extraction then had three slew pins over 320 ps at SS, all on the DSI
clock mux's select and one logic pin (``u_dsi_clock_mux.u_mux/B2`` 345.8
ps), so fix round 1 resized 6 drivers and added one buffer; its route (189
nets, 1,484, 85, 39 and 0 violations) took 22 minutes, and the electrical
check passed at SS, TT and FF.

Every route pass still sweeps the whole die: 10.5 minutes for the first
iteration of 3,793 nets and 7.2 minutes for that of 189.

Sign-off and own checks
-----------------------

::

  SIGNOFF PASS brg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone without the lock folder beside it;
the release run below compares it.

=========================== =========================== ===========================
figure                      r15 (release 1.1)           r21 (release 1.3)
=========================== =========================== ===========================
setup WNS, func SS / TT /   +86.3 / +285.3 / +318.4 ps  +147.3 / +297.0 / +335.7 ps
FF
hold WNS, func SS / TT / FF +33.1 / +17.5 / +10.0 ps    +31.6 / +17.2 / +10.0 ps
hold WNS, shift SS / TT /   +24.2 / +17.5 / +10.0 ps    +31.6 / +17.2 / +10.0 ps
FF
cells after synthesis       35,026                      35,076
cells placed                42,710                      43,756 with the 680 spares,
                                                        43,076 without
cell area                   7,091 um2                   7,214 um2 (spares 80 um2)
utilisation                 53.6%                       53.9%
hold cells                  5.42% (3,759)               5.62% (3,968)
SLVT cells                  10.03%                      12.19% (5,305 of 43,511)
core_clk at SS              281.9 to 345.4 ps           290.3 to 351.0 ps (over)
power, IR drop              70.7 mW, 2.23%              70.6 mW, 2.23%
wire length                 415,649 um                  419,611 um
DRC stock markers           57,687                      57,133
router violations           0                           0
=========================== =========================== ===========================

Setup at SS is 61 ps better than r15's, and hold at FF sits on the ECO's
10 ps margin in both, as before. The hold cells rose by 209 (0.2 points):
the band buses took 2,824 cells against r15's 2,492, and scan-in 670
against 763. The SLVT share rose by 2.2 points. Neither was traced cell by
cell; both are inside their limits (10% and 32%).

The five worst setup endpoints at SS in func
--------------------------------------------

From the sign-off run's ``timing/func/SS/setup.rpt`` (core_clk group):

======== ====================================== =============================================
slack    start                                  end
======== ====================================== =============================================
+147.3   u_band_buffer.select_3_q[3]            u_formatter.word_q[185]
+155.0   u_sigstore.count_q[1]                  u_sigstore.u_sig_bank0.write_data_q[173]
+155.3   u_sigstore.count_q[1]                  u_sigstore.u_sig_bank1.write_data_q[173]
+156.6   u_sigstore.count_q[1]                  u_sigstore.u_sig_bank1.write_data_q[77]
+156.9   u_sigstore.count_q[1]                  u_sigstore.u_sig_bank1.write_data_q[239]
======== ====================================== =============================================

The worst path, data part (arrival from the launch clock at 303.2 ps)::

  Fanout  Cap     Slew    Delay   Time
     4   12.5987  0.1311  0.1161  0.4193 v u_band_buffer.select_3_q[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     3   26.8740  0.0941  0.0739  0.4932 v place5593/Y (BUFx3_ASAP7_75t_L)
    49   57.8479  0.1240  0.1743  0.6674 v place5590/Y (BUFx5_ASAP7_75t_L)
     1    0.6482  0.0587  0.0790  0.7464 ^ _30796_/Y (OAI22x1_ASAP7_75t_R)
     1    1.3597  0.0153  0.0318  0.7782 ^ place4516/Y (BUFx2_ASAP7_75t_L)
     1   20.4988  0.1366  0.0641  0.8422 ^ wire9343/Y (BUFx2_ASAP7_75t_L)
     1   11.9918  0.1879  0.1416  0.9838 ^ _30799_/Y (OR3x1_ASAP7_75t_R)
                  0.1893  0.0097  0.9935 ^ u_formatter.word_q[185]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  ... 0.0250 clock uncertainty, 0.0171 reconvergence pessimism, 0.0465 setup; 0.1473 slack (MET)

It is limited by the band select's fan-out: one BUFx5 drives 49 loads
(174 ps), and a long wire from the band buffer to the formatter, a BUFx2
into 20.5 fF and an OR3x1 into 12 fF, takes another 206 ps. The capture
clock, behind the formatter's word gate, arrives 8 ps before the launch
clock.

The other four share their start, the signature store's count register,
whose select fans out through two BUFx10 and a BUFx16f to 130 loads (174
ps), and then seven levels of the write-data mux (NAND2, OA211, OR3,
OA211, OR3, OA21, AO21, 331 ps)::

     1    1.2132  0.0286  0.0649  0.3835 ^ u_sigstore.count_q[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    24   31.5896  0.0470  0.0365  0.4200 ^ place4685/Y (BUFx10_ASAP7_75t_L)
    41   39.0442  0.0640  0.0845  0.5045 ^ place4676/Y (BUFx10_ASAP7_75t_L)
    65   55.6856  0.0580  0.0529  0.5574 ^ load_slew9466/Y (BUFx16f_ASAP7_75t_R)
     1    0.3903  0.0334  0.0995  0.6569 v _36365_/Y (NAND2x1_ASAP7_75t_R)
     1    0.5552  0.0257  0.0614  0.7183 v _36366_/Y (OA211x2_ASAP7_75t_R)
     1    2.5778  0.0408  0.0626  0.7809 v _36367_/Y (OR3x1_ASAP7_75t_R)
     1    1.6692  0.0290  0.0701  0.8510 v _36368_/Y (OA211x2_ASAP7_75t_R)
     1    0.7576  0.0222  0.0508  0.9018 v _36384_/Y (OR3x1_ASAP7_75t_R)
     8   12.8001  0.0689  0.0354  0.9372 v _36385_/Y (OA21x2_ASAP7_75t_SL)
     2    2.1449  0.0261  0.0514  0.9886 v _37883_/Y (AO21x1_ASAP7_75t_SL)
                  0.0261  0.0004  0.9890 v u_sigstore.u_sig_bank0.write_data_q[173]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  ... 0.1550 slack (MET)

This is the family that limited r16 and r19t; here the select is buffered
(three buffers of x10 and x16) and no longer binds first.

The worst hold endpoints at FF
------------------------------

======= ======== =================================================================
mode    slack    path
======= ======== =================================================================
func    +10.0 ps u_pack.write_data[25] QN to u_pack.write_data[87] SI
shift   +10.0 ps the same
======= ======== =================================================================

Both are a scan link between two flops of one register, held at the ECO's
10 ps hold margin. At SS and TT the worst hold is on
``u_band_buffer.request_valid_q`` SI (+31.6 and +17.2 ps), and the worst
output hold at FF is ``dsi_word_data[0]`` (+14.0 ps) in func and
``scan_out[7]`` (+21.2 ps) in shift.

Clock insertion
---------------

``make clock-report`` with the mended script on r21's final database
(commit 94c009e, run by hand after the run):

=========== ======== ============== ========= ================= ===========
corner      clock    insertion (ps) skew (ps) macro pins (ps)   verdict
=========== ======== ============== ========= ================= ===========
SS          core_clk 290.3 to 351.0 60.7      305.3 to 333.0    over
SS          pix_clk  142.9 to 173.4 30.6      156.3 to 158.7    ok
SS          dsi_clk  150.2 to 183.4 33.2      \-                ok
TT          core_clk 226.6 to 277.4 50.8      236.8 to 262.7    ok
TT          pix_clk  109.2 to 133.1 23.8      117.6 to 119.9    ok
TT          dsi_clk  115.5 to 141.7 26.3      \-                ok
FF          core_clk 191.4 to 238.9 47.5      196.7 to 224.8    ok
FF          pix_clk  90.7 to 111.2  20.4      95.9 to 98.1      ok
FF          dsi_clk  96.6 to 119.3  22.6      \-                ok
=========== ======== ============== ========= ================= ===========

Clock-pin slew at TT is 39.9 ps at most (limit 60 ps). The 40 spare flops'
clock pins are no sinks (``Spare flop clock pins tied low by their own
group, not sinks: 40``).

::

  stages (ps): mux 59.6 of 40, trunk 212.0 of 150, gate 18.9 of 40, leaves 60.5 of 70; port to sink 351.0 of 300 (350 with the 50 ps margin)
    core_clk insertion 351.0 ps over 350 ps
  CLOCK_REPORT FAIL (SS): figures over their limits: 1

The core clock's latest sink, ``u_formatter.word_q[4]`` behind the
formatter's word gate, arrives at 351.0 ps at SS, 1.0 ps over the 350 ps
budget of the statement of work; r15's latest was 345.4 ps. The ECO's
delay-chain trim reported ``latest sink behind a chain 354.5 ps at SS
before, about 331.6 ps after``, and its clock sizing then stopped at 330.0
ps by its own measure. Two things made that measure early:

- The routed base's SPEF has 297 nets whose names are also instance names
  (the 293 ``clock_delay_*`` output nets, ``clock_entry_core``, ``_pix``,
  ``_dsi`` and ``scan_mode_entry``). OpenSTA reads their nodes, such as
  ``clock_entry_core:34``, as instance pins and drops them (the first
  session's 1,001 STA-1652 warnings), so ``clock_entry_core`` read 0.5 fF
  in place of 9.06 fF, without its wire, and every core_clk sink read
  13.7 ps early. ``flow/eco_names.tcl`` renames those nets before the
  final extraction, so the final SPEF and the fix rounds read them whole.
- The trim removed ``clock_delay_80``, one of two chain buffers on the way
  to that sink. On the base it gains 29.5 ps, since the merged net has no
  extracted wire; routed, it gains 18.5 ps, because the merged wire is
  longer and ``clock_delay_81`` slows with the slower slew at its input.

So 354.5 ps at the start, 13.7 ps for the entry net, -18.5 ps for the
chain and 1.3 ps elsewhere make 351.0 ps. The fix round that followed
measured the same 290.3 to 351.0 ps as the final report, but r21's fix
round sized no clock buffer, since only electrical violations started it.
The flow constraints carry the sign-off derates, so derates were not a
cause (a change on that premise, commit 8897e2e, made no difference in a
trial and was reverted in 5f04bd7).

The head's ECO now repeats its fix rounds also while the core clock's
latest sink at SS on the final extraction is over 340 ps, and such a round
sizes the clock buffers again on the extracted wires (commits 87f78b1,
53022c1 and 9f02968, after the run). One such round on a copy of r21's
final database gave 281.1 to 333.5 ps at SS (run r22t,
``runs/r22t_clock_trials.rst``), so release
1.3's miss would have been closed inside its ECO. The first session's
clashing SPEF names are not yet mended.

The own checks that failed in the run
-------------------------------------

::

  corner SS: setup WNS 4304.6 ps, hold WNS 31.6 ps, registers without scan_clk 40
  SCAN_TIMING FAIL (SS)
  CLOCK_REPORT FAIL (SS): 40 sinks without a clock arrival, first spare_band0bank0_sdfh_0/CLK

The 40 are the spare flops. CI's check_setup, the scan chain checks and
``make spares`` already left them out by the rule that their clock pin is
held low by a tie of their own group; ``scripts/scan_free_timing.tcl`` and
``scripts/clock_final_report.tcl`` had not been given that rule. Both now
have it, and count any other unclocked register, or a spare flop clocked
from anything else (``tests/negative/scan_timing_spare.sh`` and
``tests/negative/clock_report_spare.sh``, on a copy of r21's database with
one spare flop moved to another group's tie). Run again on r21's database:

::

  corner SS: setup WNS 4304.6 ps, hold WNS 31.6 ps, registers without scan_clk 0
  SCAN_TIMING PASS (SS)
  corner TT: setup WNS 4415.9 ps, hold WNS 17.2 ps, registers without scan_clk 0
  SCAN_TIMING PASS (TT)
  corner FF: setup WNS 4475.7 ps, hold WNS 10.0 ps, registers without scan_clk 0
  SCAN_TIMING PASS (FF)

Release run and hand-off
------------------------

The sign-off command's release run in the working checkout at commit
5050fdb (``signoff run signoff/brg.toml --release -j 6 -D
flow=/var/cache/brg-r21-build/flow``, 47 minutes beside other work)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        18 of 18 items passed, 731 s
  PASS  drc          3 of 3 items passed, 2071 s
          note: the deck ran on 126 of the die's 630 windows; --seed draws others
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS brg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first release run at commit 83d8cde ended with ``SIGNOFF FAIL brg (not
signed off): 28 passed; failed: record`` (``fail setup_slack_ns: 0.14732,
recorded as 0.086278``), because the checkout's ``runs/signoff.csv`` still
held release 1.1's figures; commit 5050fdb put r21's there. The rtl check
notes that 93 of 32,776 compare points (CRC registers) rest on 20,000
random cycles rather than a proof, as in earlier runs.

``make handoff`` and ``make pins-table``, run in r21's clone on its final
database, passed every read-back (release note, Contents): LEF and GDS, the
layout netlist (161,952 instances, 44,441 nets), func and shift timing
equal to the sign-off report's within 0.01 ps, capture mode, the Liberty
views of all 198 ports, and the pin order (102 west, 72 east and 27
north pins), with ``doc/pins_table.rst`` unchanged but for its header.

After the run
-------------

- ``flow/flow.mk``: the DRT-1231 retry kept its pin counts in the
  variable that the pass loop uses for the last pass's violations, so a
  retry in a second or third pass would have failed the stage after a
  pass that removed violations (commit 83d8cde, stub test
  ``tests/negative/eco_route_passes.sh``). r21's only retry was in pass
  1, which the loop does not compare, so r21 is as the mended stage would
  have built it.
- The first release run failed ``record``: the working checkout's
  ``runs/signoff.csv`` still held release 1.1's figures (setup 0.086278 ns
  against r21's 0.14732). r21's recorded figures were committed (5050fdb)
  and the release run made again.

What failed or went unchecked
-----------------------------

- The core clock's insertion is 351.0 ps at SS against 350 ps; it stays
  open in ``signoff/pending``. The head's clock fix round was tried on a
  copy of r21's database (r22t), not in a whole build.
- Scan-mode timing and the clock report failed in the run on the spare
  flops; their passing figures come from the mended scripts, run by hand
  on the run's database after it ended.
- The sign-off DRC deck ran on 126 of the die's 630 windows, as in every
  run.
- The rise in hold cells (209) and in the SLVT share (2.2 points) against
  r15 was not traced cell by cell.
