r29: release 1.5 rebuilt after the RTL mends, and a release run with the overflow steps
======================================================================================

Run r28 built release 1.5 at commit dea5ddf, and its own sign-off failed
on two points that commit 9796c16 mends (r28_release15.rst). No full
``make signoff`` had run at or after 9796c16. Run r29 is that run:
``make signoff FLOW_CORES=12`` in a fresh clone at commit e17fa86, whose
``build/`` was a link to an empty folder, with nothing run by hand in
between. The flow's inputs at e17fa86 are those of 9796c16. It ran from
07:36:47 to 11:09 UTC (3 h 32 min) and ended with exit status 0. Beside it
ran a helper's bench and mutant runs at 3 threads, and CI at 8 threads.

=================================== ==========
step                                finished
=================================== ==========
synthesis (37,216 cells)            07:40
placement, clock tree               07:47, 07:53
base route and final                08:48
timing ECO, round 0                 09:39
fix round 1                         10:40
sign-off                            11:02
own checks                          11:09
=================================== ==========

Layout
------

The layout repeats r28's. ECO round 0 again left the core clock's latest
sink at 348.4 ps and two slew pins over the limit, and the fix round took it
back::

   ECO_CLOCK OVER: core_clk latest sink 348.4 ps at SS (u_sigstore.hold1_q[423]$_DFF_P_/CLK), over 340 ps
   [INFO FLW-0890] Clock sizing: 10 buffers resized; core_clk sinks 276.0-348.4 ps at SS before (16822 ps over 330 ps in all), 272.6-333.3 ps after (486 ps)
   [INFO FLW-0881] ECO route pass 1: 0 violations, 0 nets named
   ECO_CLOCK PASS: core_clk latest sink 333.1 ps at SS (u_band_buffer.u_band1_bank2.write_data_q[78]$_DFF_P_/CLK), within 340 ps

Every figure that the sign-off records equals r28's (table below). The
ORFS final report's own IR analysis prints 3.36% on VDD at the slow corner.
That is the flow's vectorless report, not the sign-off's ir check, which
gives 2.22%.

Sign-off
--------

The run's own sign-off passed, and so did every own check::

   SIGNOFF PASS brg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   LATENCY PASS
   HOLD_AREA PASS      hold_area_pct 6.04 (limit 10.0)
   SLVT PASS           slvt_cells 5292 of 45643
   RESET_X PASS: control outputs known from the end of a 216 ns reset for 2000 ns (40001 samples)
   SCAN_SHIFT PASS: 8 chains return the pattern after their length, 1460 shift cycles
   FIRST_STAGE_SE PASS: 38 first stages
   SCAN_TIMING PASS (SS), (TT), (FF)
   CLOCK_REPORT PASS (SS), (TT), (FF)
   CHECK_SPARES PASS: 680 cells in 40 groups

The release run was made in the working checkout at commit 8ededbe, whose
bench has the ingress FIFO overflow steps of the irq run, with ``build/``
linked to r29's folder and the locked limits beside it, with ``signoff run
signoff/brg.toml --release`` (11:13 to 11:33 UTC, alone). It ended with::

   SIGNOFF PASS brg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The gate-level check ran the irq run, overflow steps included, on the
synthesis and final netlists, each with registers started at all ones and
at three random states, and all eight passed (161.0 us, 21 bursts). The bench
check noted that the runs took 42 s of CPU time against its 40 s budget.
Mutants caught 27 of 30 and 19 of 20 in control logic; the survivors were
5, 20, 24 and 107. Coverage was 100% of lines and 99.44% of branches.
Record compared its 16 figures with runs/signoff.csv and found them equal.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r28
     - r29
   * - setup WNS, func SS / TT / FF
     - +4.3 / +251.5 / +332.6 ps
     - +4.3 / +251.5 / +332.6 ps
   * - hold WNS, func SS / TT / FF; shift FF
     - +32.7 / +16.9 / +9.7 ps; +8.9 ps
     - +32.7 / +16.9 / +9.7 ps; +8.9 ps
   * - core_clk at SS
     - 272.6-333.1 ps, 60.5 ps skew
     - 272.6-333.1 ps, 60.5 ps skew
   * - cells after synthesis, placed
     - 37,216, 45,888
     - 37,216, 45,888
   * - wire length, router violations
     - 416,413 um, 0
     - 416,413 um, 0
   * - power, IR drop
     - 70.71 mW, 2.22%
     - 70.71 mW, 2.22%
   * - DRC markers in stock rules (126 of 630 windows)
     - 55,145
     - 55,145
   * - hold cells, SLVT
     - 6.04%, 11.59%
     - 6.04%, 11.59%

Not run
-------

The layouts were compared by these figures only, since r28's database was
not on the machine. ``make handoff`` and ``make pins-table`` were not run
on r29's database. No ATPG was run.
