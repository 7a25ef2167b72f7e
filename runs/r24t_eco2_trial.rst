r24t: release 1.4's metal-only change on r23's final database
=============================================================

Run r24t is the first trial of ``make eco2``'s steps on release 1.3's final
database as run r23 left it (``build/flow/results/asap7/brg/eco/6_final.odb``
of r23's folder), at commits eae0edc and 2e3e1aa. The steps were started by
hand in a folder of their own, one ORFS session each: the edit
(flow/eco2.tcl), the route (flow/eco2_route.tcl, 6 threads), and the stock
final report and GDS. Sign-off ran twice with ``signoff run
signoff/brg_eco2.toml -D flow=...``, without ``--record``. It is a trial,
not release 1.4: the release needs one clean ``make signoff`` that rebuilds
the base first.

The edit
--------

The patch's 22 pin lines, two moves, the clock line and the scan line all
applied, and the edit found what it had to route::

   pin spare_ingress1_nand2_0/A: spare_ingress1_low_0 cut, on net5393 (a buffered copy of _20443_)
   move _30192_/D: from net4958 to reserved_bit36_off
   clock spare_ingress1_sdfh_0/CLK: spare_ingress1_low_0 cut, on clock_delay_177_net, the clock net of u_status.te_polarity_q$_SDFFE_PN0P_
   scan spare_ingress1_sdfh_0: chain 7 (lengths 1259 1259 1259 1258 1258 1258 1258 1258), after flop 339 of the chain, in front of u_ingress.cfg_clear\[1\]$_SDFF_PN0_ (the same clock net, 5.184 um apart)
   stub net4958: 2 wire paths removed, the rest kept
   nets: 30 to route (21 new or with a new pin, 5 touching a used spare), 1 kept less their stubs

The four tie nets of the two groups fell apart without their stubs and were
routed again. Five kept nets came within spacing of a used spare, among them
the word-gate clock leaf ``clknet_3_3__leaf_u_ingress.u_word_gate.gated_clk``,
which was routed again on M2 to M5. Three things had to be mended before the
edit ran through. Used spares and their tie nets are dont_touch, and the
edit clears that while it works. The global router stopped on the kept
wires of a dirty net above its top layer, so it keeps the flow's layers
with no capacity on M6 and M7. It also drops the wires of every dirty net,
so net4958's kept wires are written back after it.

Two routes
----------

The first route ended with 0 violations after 23.5 min, and sign-off failed
two items::

   FAIL  frozen  layer/M1: 27 changes: _00202_ (VIA12 new at 91.773 117.297), ...
   FAIL  goals   nets_rerouted: 47 (at most 40)

The plan had kept M1, but every new connection lands on a cell pin through
V1, whose M1 landing is an M1 shape. The plan now counts M1 among the
changed layers (nine masks), with only via landings on it. The net count
held 19 kept clock nets with a non-default rule, which the router had
written back without their TAPER segments although it routed none of them.
The route now saves the wires of such nets and puts back any that it
changed. In the second route it put back 19, again with 0 violations, and
sign-off counted 31 nets.

Results
-------

The second route's sign-off ended ``SIGNOFF FAIL brg_eco2 (not signed off):
29 passed; failed: record``, the record failing only because no row for
brg_eco2 was recorded. frozen passed all 15 items (base_layers, pins,
pin_order, outline, and V0 and V5 to Pad unchanged), equiv passed with every
point decided, and rtl passed with 93 of 32,779 compare points on random
cycles (u_crc.data_term_q and the like, as in release 1.3).

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (release 1.3)
     - r24t (second route)
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (goals at most 0)
   * - nets rerouted
     -
     - 31 (goal at most 40)
   * - setup WNS at SS
     - +128.9 ps
     - +128.9 ps
   * - hold WNS at FF
     - +9.8 ps
     - +9.8 ps
   * - power
     - 70.6 mW
     - 70.6 mW
   * - spares in use
     - 0 of 680
     - 11 of 680 (ingress1 7, status0 4)
   * - scan chains
     - 3 of 1,259 and 5 of 1,258 flops
     - 4 of 1,259 and 4 of 1,258 flops

The new paths, from ``scripts/eco2_paths.tcl`` with 5% OCV (``make
eco2-paths``)::

   ECO2_PATH SS max spare_ingress1_sdfh_0/D slack 204.6 ps from u_ingress.capture_q[84]$_DFF_P_/QN
   ECO2_PATH SS max u_status.irq_cause\[0\]$_SDFF_PN0_/D slack 421.7 ps from u_core_reset_sync.sync_q$_DFF_P_/QN
   ECO2_PATH FF min spare_ingress1_sdfh_0/D slack 66.1 ps from spare_ingress1_sdfh_0/QN
   ECO2_PATH FF min spare_ingress1_sdfh_0/SI slack 33.9 ps from u_status.te_polarity_q$_SDFFE_PN0P_/QN
   ECO2_PATH FF min u_ingress.cfg_clear\[1\]$_SDFF_PN0_/SI slack 39.4 ps from spare_ingress1_sdfh_0/QN
   ECO2_PATH FF min u_ingress.cfg_reject$_SDFF_PN0_/D slack 46.5 ps from u_ingress.capture_q[98]$_DFF_P_/QN

The setup path runs from the reserved check through ``_30231_`` (the
decode's not-accepted term) and five spares. The new register's capture
clock arrives 0.3 ps after te_polarity_q's on the same leaf at SS and FF
(259.5 against 259.2 ps at SS, 172.1 against 171.8 ps at FF). Hold and slew
are met by the spares and their wires alone. The own checks, run on this
database outside make, passed: spare groups with 11 in use as the patch has
them, hold cells 5.97%, SLVT 12.12%, scan shift through 10,068 flops, first
stage scan enable, scan-mode timing and the clock report at SS, TT and FF
(core_clk 281.2 to 333.8 ps at SS, 9,835 sinks).

.. image:: eco2_change.png

The picture (``make eco2-picture``, 76 to 116 um by 108 to 128 um) shows the
used spares in dark red, the other spares pale, and the changed nets' wires
on M2 (blue), M3 (green), M4 (orange) and M5 (purple). The ingress1 group
is at the lower left and status0 at the upper right. The wire that leaves
at the left is capture bit 36 from ``u_ingress.capture_q[36]`` at x = 28 um.

Spares left
-----------

Of their 15 logic cells and flop, groups ingress1 and status0 keep eight
and eleven unused, and both keep their two ties. ingress1 has one NAND2,
one NOR2, the OAI22, both XOR2, both XNOR2 and the BUFx2 left, and status0
everything but one XOR2, both NOR2 and one INV. The other 38 groups are
untouched, so 669 of the 680 spare cells (ties included) are unused.

What failed or went unchecked
-----------------------------

- The record item, as above.
- Not a clean build: the base was r23's folder, and the steps were started
  by hand. The rebuild of the base by make at the head is run r24.
- In the first sign-off, which ran beside another flow run, mutant 20
  (``u_egress.used[0]`` inverted) was reported as a survivor. In the second
  it was proved equivalent. The proof seems to run out of time under load.
