r28: release 1.5, one clean make signoff of the new layout
===========================================================

Run r28 is release 1.5's build: ``make signoff FLOW_CORES=12`` in a fresh
clone at commit dea5ddf, whose ``build/`` was a link to an empty folder,
with nothing run by hand in between. It ran from 21:01:48 to 00:13:01 UTC
(3 h 11 min) and ended with exit status 2, because its sign-off failed one
check and one own check failed to build (below). Beside it ran the bench
and mutant runs of the new drop steps, at 4 threads.

=================================== ==========
step                                finished
=================================== ==========
synthesis (37,216 cells)            21:04
placement, clock tree               21:10, 21:16
base route and final                21:52
timing ECO, round 0                 22:47
fix round 1                         23:36
sign-off                            00:04
own checks                          00:13
=================================== ==========

Two earlier attempts at release 1.5 decided the set-up of this one. Trial
r26t (commit 35e83df) let the larger netlist step the die to 345.60 x
172.80 um, which failed the floorplan check's east-edge macro row and would
fail the die-area goal, so the floorplan now fixes the die height at
170.64 um (BRG_DIE_HEIGHT). Its partial sign-off of round 0's database also
failed setup at SS by 42.6 ps on the same kind of path as below, slew on
27 pins at SS, and crossings on chain 7's last flop. Run r27 (commit
60df610) reached the final report after its fix round and then ended with
the session, before its sign-off.

Layout
------

Global route had no overflow on any layer (11.68% of the resources used),
and the clock tree met setup at placement estimates. The first ECO round
sized four clock buffers on the base's SPEF, but after its route the core
clock's latest sink was 348.4 ps at SS, and two pins were over the slew
limit::

   wire9432/A                            320.00  345.61  -25.61 (VIOLATED)
   hold10421/Y                           320.00  344.54  -24.54 (VIOLATED)
   ELECTRICAL FAIL (SS)
   ECO_CLOCK OVER: core_clk latest sink 348.4 ps at SS (u_sigstore.hold1_q[423]$_DFF_P_/CLK), over 340 ps

The fix round sized ten clock buffers on the routed database's own SPEF and
repaired the slew, and its route ended clean::

   [INFO FLW-0890] Clock sizing: 10 buffers resized; core_clk sinks 276.0-348.4 ps at SS before (16822 ps over 330 ps in all), 272.6-333.3 ps after (486 ps)
   [INFO FLW-0881] ECO route pass 1: 0 violations, 0 nets named
   ELECTRICAL PASS (SS), (TT), (FF)
   ECO_CLOCK PASS: core_clk latest sink 333.1 ps at SS (u_band_buffer.u_band1_bank2.write_data_q[78]$_DFF_P_/CLK), within 340 ps

The first session read the base's SPEF with 196 clock delay and entry
pins not found (STA-1652), as in earlier releases, which is why its clock
sizing misjudged the tree.

The slowest setup path
----------------------

Setup at SS is met by 4.3 ps. The path from u_pack.write_valid to
u_band_buffer.u_band0_bank2.address_q[4] spends about 270 ps in eight
BUFx4 stacked at the output of ``_33801_``::

     0.8195 v _33801_/Y (AOI21x1_ASAP7_75t_R)
     0.8782 v eco_slew_buf_410260/Y (BUFx4_ASAP7_75t_L)
     ...
     1.0931 v eco_slew_buf_19444/Y (BUFx4_ASAP7_75t_L)
     1.1250 v wire9251/Y (BUFx2_ASAP7_75t_SL)
     0.0043   slack (MET)

Round 0's slew repair put them there: each of its steps buffered the same
driver while the two slow pins stayed over the limit, four times in each of
two calls::

   [INFO FLW-0886] ECO slew step 2: 2 pins over 290 ps, 1 drivers
   [INFO FLW-0887] ECO slew: 0 drivers resized, 4 buffers inserted; 2 pins over 290 ps left

The buffers each drive under 1 fF, so they add delay without helping the
far end of the wire. Trial r26t had the same chain on the neighbouring
address bit. The repair is not mended in this release.

Sign-off
--------

The run's own sign-off ended::

   SIGNOFF FAIL brg (not signed off): 26 passed; failed: crossings; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its crossing entry for chain 7 named u_egress.done_toggle_q, r27's last
flop of the chain, and r28's placement stitched the chain to end on
u_dsi_reset_sync.sync_q, as in releases 1.3 and 1.4. Every own check passed
but the four-state reset, which did not build under Icarus::

   rtl/brg_sigstore.v:95: error: Unable to bind wire/reg/memory `reference_valid' in `reset_x_tb.dut.u_sigstore'

The signature store used two wires before their declarations, which
Verilator and the flow's synthesis accept and Icarus does not. Commit
9796c16 declares them first and names u_dsi_reset_sync.sync_q in the
crossing entry. Its synthesis netlist, made in a scratch clone with the
flow's own step, differs from r28's in source attributes only, so r28's
database stands for that commit's RTL.

The release run was made in the working checkout at commit 9796c16, with
``build/`` linked to r28's folder and the locked limits beside it, with
``signoff run signoff/brg.toml --release`` (00:31 to 00:54 UTC, beside
``make own-checks``). It ended with::

   SIGNOFF PASS brg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Crossings passed all 7 items, the bench ran the new drop steps (38.8 s of
RTL simulation), and record compared r28's figures. Mutants caught 27 of 30
(90%, at least 85) and 19 of 20 in control logic; the survivors were 5, 20,
24 and 107. Mutant 20 was caught in r28's own sign-off, which ran alone.

``make own-checks`` in the same checkout on r28's database passed every
check::

   LATENCY PASS
   HOLD_AREA PASS      hold_area_pct 6.04 (limit 10.0)
   SLVT PASS           slvt_cells 5292 of 45643
   RESET_X PASS: control outputs known from the end of a 216 ns reset for 2000 ns (40001 samples)
   SCAN_SHIFT PASS: 8 chains return the pattern after their length, 1460 shift cycles
   FIRST_STAGE_SE PASS: 38 first stages
   SCAN_TIMING PASS (SS), (TT), (FF)
   CLOCK_REPORT PASS (SS), (TT), (FF)
   CHECK_SPARES PASS: 680 cells in 40 groups

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r25 (release 1.4)
     - r28 (release 1.5)
   * - setup WNS, func SS / TT / FF
     - +128.9 / +294.8 / +333.9 ps
     - +4.3 / +251.5 / +332.6 ps
   * - hold WNS, func SS / TT / FF
     - +31.6 / +17.2 / +9.8 ps
     - +32.7 / +16.9 / +9.7 ps (shift +8.9 ps at FF)
   * - core_clk at SS, TT, FF
     - 281.2-333.8, 220.0-262.2, 185.9-226.5 ps
     - 272.6-333.1, 212.4-266.3, 179.9-230.7 ps
   * - clock-pin slew at TT
     - 39.9 ps
     - 48.5 ps
   * - cells after synthesis, placed
     - 35,087, 44,014
     - 37,216, 45,888
   * - registers, scan chains
     - 10,068; four of 1,259 and four of 1,258 flops
     - 10,074; two of 1,260 and six of 1,259 flops
   * - spares in use
     - 11 of 680
     - 0 of 680
   * - hold cells, SLVT
     - 5.97%, 12.12%
     - 6.04%, 11.59%
   * - wire length
     - 421,001 um
     - 416,413 um
   * - power, IR drop
     - 70.57 mW, 2.23%
     - 70.71 mW, 2.22%
   * - DRC markers in stock rules (126 of 630 windows)
     - 57,705
     - 55,145
   * - router violations
     - 0
     - 0

Not run
-------

No full ``make signoff`` was run at commit 9796c16. No ATPG was run.
