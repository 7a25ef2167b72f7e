r23: release 1.3, one clean make signoff with the clock fix round
================================================================

Run r23 is release 1.3's build: ``make signoff FLOW_CORES=8`` in a fresh
clone of the repository at commit 72e1db2, whose ``build/`` was a link to
an empty folder, started at 05:46:24 UTC and ended at 10:03:57 UTC (4 h 17
min). Nothing was run by hand in between. Its sources are run r21's
(release 1.1's outline, pins and pin order, floorplan, grid and clock
plan, the TE polarity in the RTL and the 40 spare cell groups); the head
differs from r21's commit d76073b in the ECO (a fix round that sizes the
clock while the core clock's latest sink at SS is over 340 ps, and the
route retry's count), in two own checks mended for the spare flops, and
in documents.

The run gave SIGNOFF PASS, and every own check passed in it: latency,
hold-cell area, SLVT share, four-state reset, scan shift through the
eight chains, first-stage scan enable, scan-mode timing at SS, TT and FF,
the clock report on the final layout at SS, TT and FF, and the spare
groups. The core clock's latest sink is at 333.8 ps at SS, within the 350
ps budget that r21 missed by 1.0 ps.

Timeline
--------

=========================== ============ ===============================
stage                       ended (UTC)  notes
=========================== ============ ===============================
synthesis and scan swap     05:48:59     35,076 cells, 10,067 scan flops
floorplan and placement     05:53:23     680 spare cells in 40 groups,
                                         8 chains of 1,258 to 1,259 flops,
                                         2 lockup latches
clock tree                  05:58:20
global route                06:05:50     no overflow
detailed route              06:43:48     0 violations after 7 iterations
final report, GDS           06:50:16
ECO, round 0                08:05        1 h 15 min, route pass 1 run
                                         twice (DRT-1231), as in r21
ECO, fix round 1            09:37        slew at 3 pins and core_clk at
                                         351.0 ps at SS; 10 clock buffers
                                         resized; route pass 1 run twice
                                         (DRT-1231)
sign-off (--record)         09:55        SIGNOFF PASS
own checks                  10:03:57     all passed
=========================== ============ ===============================

Synthesis gave the same netlist as r21's (``1_2_yosys.v`` differs only in
the source paths of its attributes), and every stage up to the end of the
ECO's round 0 gave r21's counts: the same trim (6 of 293 delay-chain
buffers), the same two clock buffers resized, 966 func and 208 scan cells
changed, 1,356 + 255 kept nets reopened, 3,761 nets in the first route
pass, the same DRT-1231 stop on ``u_sigstore.u_sig_bank0.write_data_q[147]``
SE and the same retry (3,793 nets; 16,269, 948, 620, 18, 5, 5 and 0
violations).

The ECO's fix round
-------------------

Round 0's final extraction failed the electrical check at SS on the same
three slew pins as r21 (``u_dsi_clock_mux.u_mux/B2`` 345.8 ps against 320
ps), and the new clock check read the core clock's latest sink at 351.0
ps (``ECO_CLOCK OVER: core_clk latest sink 351.0 ps at SS
(u_formatter.word_q[4]$_DFF_P_/CLK), over 340 ps``). Fix round 1 then
did both:

=============================== ======================================
step                            r23, fix round 1
=============================== ======================================
clock sizing                    10 buffers resized in 28 min (the root,
                                four trunk buffers, two leaves and
                                three gated-clock roots, all but one
                                to BUFx12f);
                                290.3-351.0 ps before, 281.1-330.0 ps
                                predicted
slew repair                     6 drivers resized, 1 buffer inserted
hold, func session              23 hold buffers
hold, scan session              245 endpoints (worst -18.3 ps), 252
                                hold buffers
route                           1,116 nets; stopped on DRT-1231
                                (``u_sigstore.u_sig_bank1.write_data_q[64]``
                                SI), run again with 1,148 nets: 4,934,
                                228, 112, 3 and 0 violations
after the round                 electrical pass at SS, TT and FF;
                                ``ECO_CLOCK PASS: core_clk latest sink
                                333.8 ps at SS``
=============================== ======================================

This is what trial r22t showed on a copy of r21's database (333.5 ps, 248
scan hold buffers; ``runs/r22t_clock_trials.rst``); the whole ECO took 2 h
47 min against r21's 1 h 48 min, the clock sizing and the second route
pass (with its retry) making the difference.

Sign-off and own checks
-----------------------

::

  SIGNOFF PASS brg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone without the lock folder beside it;
the release run below compares it.

=========================== =========================== =========================== ===========================
figure                      r15 (release 1.1)           r21                         r23 (release 1.3)
=========================== =========================== =========================== ===========================
setup WNS, func SS / TT /   +86.3 / +285.3 / +318.4 ps  +147.3 / +297.0 / +335.7 ps +128.9 / +294.4 / +334.2 ps
FF
hold WNS, func SS / TT / FF +33.1 / +17.5 / +10.0 ps    +31.6 / +17.2 / +10.0 ps    +31.6 / +17.2 / +9.8 ps
hold WNS, shift SS / TT /   +24.2 / +17.5 / +10.0 ps    +31.6 / +17.2 / +10.0 ps    +31.6 / +17.2 / +9.8 ps
FF
cells after synthesis       35,026                      35,076                      35,076
cells placed                42,710                      43,756 with the 680         44,014 with the 680
                                                        spares, 43,076 without      spares, 43,334 without
cell area                   7,091 um2                   7,214 um2                   7,241 um2 (spares 80 um2)
utilisation                 53.6%                       53.9%                       53.9%
hold cells                  5.42% (3,759)               5.62% (3,968)               5.97% (4,226)
SLVT cells                  10.03%                      12.19% (5,305 of 43,511)    12.12% (5,305 of 43,769)
core_clk at SS              281.9 to 345.4 ps           290.3 to 351.0 ps (over)    281.2 to 333.8 ps
power, IR drop              70.7 mW, 2.23%              70.6 mW, 2.23%              70.6 mW, 2.23%
wire length                 415,649 um                  419,611 um                  420,847 um
DRC stock markers           57,687                      57,133                      57,706
router violations           0                           0                           0
=========================== =========================== =========================== ===========================

Against r15, setup at SS is 42.6 ps better; against r21 it is 18.4 ps
worse (below, the worst path). Hold at FF is +9.8 ps, 0.2 ps under the
ECO's 10 ps margin, on a scan link inside one register (below). The hold
cells rose by 258 against r21, exactly the difference between the two
fix rounds: r23's inserted 275 hold buffers (23 in its func session, 252
in its scan session), r21's 17 (14 and 3), after identical rounds 0. The
faster clock branches left 245 scan-mode hold endpoints (worst -18.3 ps)
for the scan session to mend. By risk, band buses 3,045 cells (4.30%),
ingress FIFO 97, scan-in 689 and the remainder 395. The share (5.97%) is
0.55 points over r15's and within the 10% limit.

The five worst setup endpoints at SS in func
--------------------------------------------

From the sign-off run's ``timing/func/SS/setup.rpt`` (core_clk group):

======== ====================================== =============================================
slack    start                                  end
======== ====================================== =============================================
+128.9   u_band_buffer.select_3_q[3]            u_formatter.word_q[185]
+153.5   u_band_buffer.select_3_q[3]            u_formatter.word_q[0]
+155.7   u_band_buffer.select_3_q[3]            u_formatter.word_q[226]
+155.7   u_sigstore.count_q[1]                  u_sigstore.u_sig_bank0.write_data_q[173]
+156.0   u_sigstore.count_q[1]                  u_sigstore.u_sig_bank1.write_data_q[173]
======== ====================================== =============================================

The worst path, data part (the launch clock arrives at 294.5 ps)::

  Fanout  Cap     Slew    Delay   Time
     4   12.9262  0.1341  0.1174  0.4119 v u_band_buffer.select_3_q[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     3   26.9571  0.0944  0.0749  0.4868 v place5593/Y (BUFx3_ASAP7_75t_L)
    49   57.8479  0.1240  0.1744  0.6611 v place5590/Y (BUFx5_ASAP7_75t_L)
     1    0.6482  0.0587  0.0790  0.7401 ^ _30796_/Y (OAI22x1_ASAP7_75t_R)
     1    1.3597  0.0153  0.0318  0.7719 ^ place4516/Y (BUFx2_ASAP7_75t_L)
     1   22.6729  0.1510  0.0679  0.8398 ^ wire9343/Y (BUFx2_ASAP7_75t_L)
     1   12.0062  0.1882  0.1462  0.9860 ^ _30799_/Y (OR3x1_ASAP7_75t_R)
                  0.1896  0.0097  0.9957 ^ u_formatter.word_q[185]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  ... capture clock at 1.1800 ns, 0.0250 clock uncertainty, 0.0161 reconvergence pessimism, 0.0465 setup; 0.1289 slack (MET)

It is r21's worst path, limited the same way: the band select fans out
through one BUFx5 to 49 loads (174 ps), and a long wire from the band
buffer to the formatter, a BUFx2 into 22.7 fF and an OR3x1 into 12 fF,
takes another 214 ps. What changed is the clock: the fix round's sizing
sped the root and the branch through ``clkbuf_2_2_0_core_clock`` to the
formatter's word gate more than the launch's branch, so the capture
clock now arrives 14.5 ps before the launch clock (8 ps in r21), and the
wire buffer's load rose from 20.5 to 22.7 fF in the fix round's route.
The next two endpoints are the same select's other branches (a BUFx10
into 63 loads for ``word_q[0]``).

The fourth and fifth are r21's second family: the signature store's
count register, whose select fans out through two BUFx10 and a BUFx16f
to 130 loads (173 ps), then seven levels of the write-data mux (332 ps).

The worst hold endpoints at FF
------------------------------

======= ======== =================================================================
mode    slack    path
======= ======== =================================================================
func    +9.8 ps  u_formatter.word_q[62] QN to u_formatter.word_q[61] SI
shift   +9.8 ps  the same
======= ======== =================================================================

A scan link between two bits of one register with no cell between them,
the two flops on different leaf buffers of the formatter's word gate
(launch at 186.3 ps, capture at 214.9 ps at FF). The ECO's hold repair
left it at its 10 ps margin on its own extraction; the final route moved
it by 0.2 ps. The next are ``u_sigstore.hold1_q[109]`` SI (+10.0 ps) and
``u_egress.storage_q[789]`` SI (+10.1 ps). At SS and TT the worst hold is
+31.6 ps (``u_band_buffer.request_valid_q`` SI) and +17.2 ps
(``u_formatter.word_q[61]`` SI).

Clock insertion
---------------

``make clock-report`` in the run, on the final layout:

=========== ======== ============== ========= ================= ===========
corner      clock    insertion (ps) skew (ps) macro pins (ps)   verdict
=========== ======== ============== ========= ================= ===========
SS          core_clk 281.2 to 333.8 52.6      289.5 to 322.7    ok
SS          pix_clk  142.8 to 173.4 30.6      156.3 to 158.7    ok
SS          dsi_clk  150.2 to 183.4 33.2      \-                ok
TT          core_clk 220.0 to 262.2 42.2      225.3 to 250.1    ok
TT          pix_clk  109.2 to 133.1 23.8      117.6 to 119.9    ok
TT          dsi_clk  115.5 to 141.7 26.3      \-                ok
FF          core_clk 186.0 to 226.5 40.5      190.1 to 214.4    ok
FF          pix_clk  90.7 to 111.2  20.4      95.9 to 98.1      ok
FF          dsi_clk  96.6 to 119.3  22.6      \-                ok
=========== ======== ============== ========= ================= ===========

Clock-pin slew at TT is 39.9 ps at most (limit 60 ps). The latest core
sink is now ``u_sigstore.u_sig_bank1.write_data_q[42]``; r21's was
``u_formatter.word_q[4]``.
The ECO's first session still reads the routed base's SPEF with the 297
clock and entry nets whose names clash with instance names (r21's record,
Clock insertion), so round 0's trim and sizing stop about 14 ps early, and
the fix round makes up for it at the cost of one more sizing and route.

Release run and hand-off
------------------------

The release run was made in the working checkout at commit 9eecf3f, which
holds r23's figures in ``runs/signoff.csv``, with ``signoff run
signoff/brg.toml --release -j 6`` and the flow folder set to r23's build
(about 10:05 to 10:52 UTC). Its last line::

  SIGNOFF PASS brg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock, bench (33.8 s of RTL simulation, with ``make handoff`` running
beside it), coverage (99.77% of lines, 99.13% of branches), mutants (28 of
30 and 19 of 20; the survivors are mutants 5 and 24 over all modules and
108 in control logic, the three that the verification notes, Mutants that
survive, explain) and record passed; the DRC deck ran on 126 of 630 windows.
The rtl check's note says that 93 of 32,776 compared points fall on random
cycles.

``make handoff`` in the run's clone passed every read-back: the LEF and
GDS (outline 341.28 x 170.64 um, 203 pins, obstructions on M1 to M8), the
layout netlist (162,078 instances, 44,699 nets), the constraints of func,
shift and capture at SS, TT and FF (func SS setup +128.90 ps and hold
+31.61 ps, equal to the sign-off report within 0.01 ps), the Liberty views
(margins on the arcs of 187 ports, every port within 0.01 ps of the
database) and the pin table (102 west, 72 east and 27 north pins in the
order of ``flow/pins/``). ``make pins-table`` changed only the header of
``doc/pins_table.rst``, and ``make picture`` wrote ``runs/layout.png`` and
``runs/spares.png`` from the final database.

What failed or went unchecked
-----------------------------

- Hold at FF is +9.8 ps, 0.2 ps under the ECO's own 10 ps margin; the
  margin is the flow's, and sign-off's limit (no violation) is met.
- Setup at SS is 18.4 ps worse than r21's, from the clock sizing (above);
  it is 42.6 ps better than r15's.
- The clashing SPEF names in the ECO's first session are not mended; the
  fix round covers them at the cost of about an hour and a half.
- Every ECO route pass still sweeps the whole die: the retried first
  pass took 26.9 minutes for 3,793 nets in round 0 and 18.1 minutes for
  1,148 nets in fix round 1.
- The sign-off DRC deck ran on a sample of the die's windows (126 of
  630), as in every run.
- The rise in hold cells was traced to the two fix rounds' sessions by
  their counts, not cell by cell.
