r25: release 1.4, one clean make signoff with the metal-only change
===================================================================

Run r25 is release 1.4's build: ``make signoff FLOW_CORES=8`` in a fresh
clone at commit e822814, whose ``build/`` was a link to an empty folder,
with nothing run by hand in between. It ran from 21:28:48 to 02:54:20 UTC
(5 h 25 min) with exit status 0. Beside it ran one ``make handoff`` on
r24's database (4 threads, 21:35 to 21:52 UTC) and short OpenROAD sessions
of ``scripts/integration_figures.tcl`` on r24's database.

=================================== ==========
step                                finished
=================================== ==========
synthesis of release 1.3's sources  21:31
placement, clock tree               21:36, 21:42
base route and final                22:40
timing ECO with its fix round       01:44
``make eco2``, route and final      02:16
``make eco2-synth``                 02:24
sign-off                            02:45
own checks                          02:54
=================================== ==========

The rebuilt base is release 1.3's
---------------------------------

The final DEFs of the base stages and of the timing ECO are byte for byte
those of r23 (and of r24)::

   base/6_final.def  d47b8e9ac425d754...  (r23, r24, r25)
   eco/6_final.def   1e1196f9e83557da...  (r23, r24, r25)

The timing ECO repeated r23's steps, its clock sizing round among them::

   [INFO FLW-0890] Clock sizing: 10 buffers resized; core_clk sinks 290.3-351.0 ps at SS before (30333 ps over 330 ps in all), 281.1-330.0 ps after (0 ps)
   ECO_CLOCK PASS: core_clk latest sink 333.8 ps at SS (u_sigstore.u_sig_bank1.write_data_q[42]$_DFF_P_/CLK), within 340 ps

The metal-only change
---------------------

``make eco2`` applied ``eco/eco2/te_both.patch`` as in r24t and r24::

   [INFO FLW-0960] move _30192_/D: from net4958 to reserved_bit36_off
   [INFO FLW-0960] move _46904_/B: from _22803_ to te_cause_set
   [INFO FLW-0960] clock spare_ingress1_sdfh_0/CLK: spare_ingress1_low_0 cut, on clock_delay_177_net, the clock net of u_status.te_polarity_q$_SDFFE_PN0P_
   [INFO FLW-0960] scan spare_ingress1_sdfh_0: chain 7 (lengths 1259 1259 1259 1258 1258 1258 1258 1258), after flop 339 of the chain, in front of u_ingress.cfg_clear\[1\]$_SDFF_PN0_ (the same clock net, 5.184 um apart); SI on _00202_, SE on net5676, spare_ingress1_low_1 and spare_ingress1_low_0 cut
   [INFO FLW-0960] stub net4958: 2 wire paths removed, the rest kept
   [INFO FLW-0960] nets: 30 to route (21 new or with a new pin, 5 touching a used spare), 1 kept less their stubs

The 30 nets are the 11 outputs of the used spares, the 10 existing nets
that gained a spare input, the four tie nets of groups ingress1 and status0
(in pieces without their cut stubs), and five kept nets whose M1, V1 or M2
wires come within spacing of a used spare (``_00508_``, ``_00509_``,
``net4930``, ``u_ingress.capture_data[19]`` and the word-gate clock leaf
``clknet_3_3__leaf_u_ingress.u_word_gate.gated_clk``). The route took
16.5 min at 8 threads, nearly all of it in the die-wide passes::

   [INFO FLW-0979] ECO2 route: 0 violations
   [INFO FLW-0983] ECO2 route: kept wires of 19 nets with a non-default rule put back as they were

Its final DEF is r24t's and r24's (965c9e5df26833cd...). Slew,
capacitance and fanout passed at SS, TT and FF, and the core clock's latest
sink stayed at 333.8 ps at SS.

Sign-off
--------

The run's sign-off ended::

   SIGNOFF PASS brg_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

lock is not applicable in a clone with no lock folder beside it, and the
record was written, not compared (its figures equal those already in
``runs/signoff.csv``, so the clone's copy did not change). The items that
judge the change::

   PASS  frozen       15 of 15 items passed
         base_layers, pins, pin_order, outline: 0 changes
         layer/V0, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: 0 changes
   PASS  goals        8 of 8 items passed
         cells_added 0 (at most 0), cells_removed 0 (at most 0),
         cells_moved 0 (at most 0), cells_resized 0 (at most 0),
         nets_rerouted 31 (at most 40)
   PASS  equiv        10068 of 10068 registers' next states proved equal to the synthesised netlist
   PASS  rtl          10050 of 10143 registers' next states proved equal to the RTL
         0 differences from the RTL in 64 random runs of 20000 cycles

The 31 rerouted nets are the edit's 30 and net4958, which lost its stub.
The rtl check's 93 points on random cycles are the CRC's
(``u_crc.data_term_q`` and the like), as in release 1.3. The bench took
42.0 s of RTL simulation in this run, over the 40 s that the sign-off
command's note names; the release run below measures it again.

Every own check passed in the run::

   LATENCY PASS
   HOLD_AREA PASS      hold_cells 4226; used_spares 11 area_um2 1.21, none in hold_cells
   SLVT PASS           slvt_cells 5305 of 43769; used_spares 11 (0 SLVT)
   RESET_X PASS: control outputs known from the end of a 216 ns reset for 2000 ns (40001 samples)
   SCAN_SHIFT PASS: 8 chains return the pattern after their length, 1459 shift cycles
   FIRST_STAGE_SE PASS: 38 first stages
   SCAN_TIMING PASS (SS), (TT), (FF)
   CLOCK_REPORT PASS (SS), (TT), (FF)
   CHECK_SPARES PASS: 680 cells in 40 groups, 11 in use as te_both.patch has them

New paths
---------

``make eco2-paths`` in the run's clone, after the run, times the new
register and the pins that the change touched on the final database and its
SPEF with 5% OCV. The worst of each at SS (setup) and FF (hold)::

   ECO2_PATH SS max spare_ingress1_sdfh_0/D slack 204.6 ps from u_ingress.capture_q[84]$_DFF_P_/QN
   ECO2_PATH SS max u_ingress.cfg_reject$_SDFF_PN0_/D slack 392.2 ps from u_core_reset_sync.sync_q$_DFF_P_/QN
   ECO2_PATH SS max u_status.irq_cause\[0\]$_SDFF_PN0_/D slack 421.7 ps from u_core_reset_sync.sync_q$_DFF_P_/QN
   ECO2_PATH FF min spare_ingress1_sdfh_0/SI slack 33.9 ps from u_status.te_polarity_q$_SDFFE_PN0P_/QN
   ECO2_PATH FF min u_ingress.cfg_clear\[1\]$_SDFF_PN0_/SI slack 39.4 ps from spare_ingress1_sdfh_0/QN
   ECO2_PATH FF min u_ingress.cfg_reject$_SDFF_PN0_/D slack 46.5 ps from u_ingress.capture_q[98]$_DFF_P_/QN
   ECO2_PATH FF min u_status.irq_cause\[0\]$_SDFF_PN0_/D slack 58.2 ps from u_ingress.cfg_clear[0]$_SDFF_PN0_/QN
   ECO2_PATH FF min spare_ingress1_sdfh_0/D slack 66.1 ps from spare_ingress1_sdfh_0/QN

The setup path into the new register runs from the reserved check through
``_30231_`` and five spares::

    76.4  776.5 v _30231_/Y (OR4x1_ASAP7_75t_SL)
    46.3  822.9 ^ spare_ingress1_nor2_0/Y (NOR2x1_ASAP7_75t_R)
    24.7  847.6 v spare_ingress1_inv_0/Y (INVx1_ASAP7_75t_R)
    26.1  873.7 ^ spare_ingress1_aoi22_0/Y (AOI22x1_ASAP7_75t_R)
    20.8  894.5 v spare_ingress1_nand2_0/Y (NAND2x1_ASAP7_75t_R)
    21.6  916.2 ^ spare_ingress1_inv_1/Y (INVx1_ASAP7_75t_R)
     0.2  916.3 ^ spare_ingress1_sdfh_0/D (SDFHx1_ASAP7_75t_R)
    ...
    25.8 1158.9 ^ clock_delay_177/Y (BUFx4_ASAP7_75t_SL)
     0.6 1159.5 ^ spare_ingress1_sdfh_0/CLK (SDFHx1_ASAP7_75t_R)

The new register's clock arrives at 259.5 ps at SS and 172.1 ps at FF,
as these paths time it, 0.3 ps after
u_status.te_polarity_q's on the same leaf (259.2 and 171.8 ps). Hold and
slew on the new paths are met by the spares and their wires alone.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (release 1.3)
     - r25 (release 1.4)
   * - setup WNS, func SS / TT / FF
     - +128.9 / +294.4 / +334.2 ps
     - +128.9 / +294.8 / +333.9 ps
   * - hold WNS, func and shift, SS / TT / FF
     - +31.6 / +17.2 / +9.8 ps
     - +31.6 / +17.2 / +9.8 ps
   * - core_clk at SS, TT, FF
     - 281.2-333.8, 220.0-262.2, 186.0-226.5 ps
     - 281.2-333.8, 220.0-262.2, 185.9-226.5 ps
   * - clock-pin slew at TT
     - 39.9 ps
     - 39.9 ps
   * - cells placed, spares in use
     - 44,014, 0 of 680
     - 44,014, 11 of 680
   * - registers (equiv), scan flops
     - 10,067, 10,067
     - 10,068, 10,068
   * - scan chains
     - 3 of 1,259 and 5 of 1,258 flops
     - 4 of 1,259 and 4 of 1,258 flops; chain 7 returns the complement
   * - hold cells, SLVT
     - 5.97%, 12.12%
     - 5.97%, 12.12%
   * - wire length
     - 420,847 um
     - 421,001 um
   * - power, IR drop
     - 70.57 mW, 2.23%
     - 70.57 mW, 2.23%
   * - DRC markers in stock rules (126 of 630 windows)
     - 57,706
     - 57,705
   * - router violations
     - 0
     - 0

Spares left
-----------

Of their 15 logic cells and flop, group ingress1 keeps eight unused (one
NAND2, one NOR2, the OAI22, both XOR2, both XNOR2 and the BUFx2) and status0
eleven (everything but one XOR2, both NOR2 and one INV). Both keep their two
ties. The other 38 groups are untouched, so 669 of the 680 spare cells are
unused, 80 of them ties. The integration notes, Spare cells, give the table
by group from this run.

Release run and hand-off
------------------------

The release run was made in the working checkout at commit 59be3b5, whose
``runs/signoff.csv`` already held the same brg_eco2 figures, with ``signoff
run signoff/brg_eco2.toml --release -j 6 -D
flow=/var/cache/brg-r25/build/flow`` (02:55 to 03:37 UTC). Its last line::

  SIGNOFF PASS brg_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock, bench (36.5 s of RTL simulation, with ``make handoff`` running
beside it), coverage (99.77% of lines, 99.14% of branches), mutants (28 of
30 and 19 of 20, survivors 5, 24 and 108, mutant 20 proved equivalent),
frozen, goals and record passed. The DRC deck ran on 126 of 630 windows.

``make handoff`` in the run's clone passed every read-back: the LEF and GDS
(outline 341.28 x 170.64 um, 203 pins, obstructions on M1 to M8), the
layout netlist (162,078 instances, 44,710 nets), the constraints of func,
shift and capture at SS, TT and FF (func SS setup +128.90 ps and hold
+31.61 ps, equal to the sign-off report within 0.01 ps), the Liberty views
(margins on the arcs of 187 ports, every port within 0.01 ps of the
database) and the pin table (102 west, 72 east and 27 north pins in the
order of ``flow/pins/``). ``make pins-table`` changed only the header of
``doc/pins_table.rst``. ``make eco2-paths``, ``make eco2-picture`` and
``make picture`` ran in the clone after the run, at 4 threads; the
pictures in ``runs/`` are from r25's databases (``eco2_change.png`` and
``spares.png`` came out unchanged, as the DEFs are r24's and r23's).

.. image:: eco2_change.png

What failed or went unchecked
-----------------------------

- The bench took 42.0 s of RTL simulation in the run's own sign-off,
  over the 40 s that the sign-off command's note names; the release run
  took 36.5 s.
- The ECO's SPEF names and the die-wide route passes are as in release 1.3,
  since no base stage changes in this release. ``make eco2``'s route spent
  16.5 min on 30 nets.
- Hold at FF is +9.8 ps, 0.2 ps under the timing ECO's own 10 ps margin;
  the sign-off limit (no violation) is met.
- The sign-off DRC deck ran on 126 of the die's 630 windows.
- Mutant 20 (``u_egress.used[0]`` inverted) was proved equivalent in this
  run, as in r24; in one loaded run of r24t it was a survivor.
