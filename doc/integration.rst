Integration notes
=================

Daydream-BRG is delivered as a flat hard block, ``brg``, for ASAP7. The SoC
places two copies, one per eye. This note gives what the integrator needs
beyond the port specification in the interface document. Figures that
come from a layout name the run that made them. The clock insertion table
is run r09's; the other layout figures are still run r08's, whose tree was
built differently, and are marked so.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` (``HANDOFF=`` sets
another folder) from the ECO's final database of the same checkout,
``build/flow/results/asap7/brg/eco/6_final.odb``, and reads each one back
with the tool that uses it. It never starts a flow run. Without that
database it stops and says so.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - read back by
   * - layout
     - ``brg.gds``
     - KLayout, against the LEF
   * - abstract
     - ``brg.lef``
     - KLayout, against the GDS
   * - timing, one file per corner
     - ``brg_SS.lib``, ``brg_TT.lib``, ``brg_FF.lib``
     - OpenSTA, against the func port budgets
   * - netlist for timing and simulation
     - ``brg.v``
     - OpenSTA
   * - netlist for LVS
     - ``brg_layout.v``
     - none
   * - parasitics, one file per corner
     - ``brg_SS.spef``, ``brg_TT.spef``, ``brg_FF.spef``
     - OpenSTA
   * - constraints, one file per mode and corner
     - ``constraints/brg_func_SS.sdc`` to ``constraints/brg_capture_FF.sdc``
     - OpenSTA
   * - pin table
     - ``pins_table.rst``
     - against ``flow/pins/``

The abstract covers M1 to M7 whole and the block's own M8 straps. M9 carries
no obstruction, and its VDD and VSS straps are the supply pins. ``brg.v``
leaves out the fill, tap and decap cells and the supply ports, which is what
timing and simulation tools expect. ``brg_layout.v`` keeps every cell and
connects VDD and VSS (``write_verilog -include_pwr_gnd``) for LVS at the
level above. ASAP7 has one set of extraction rules, so the three SPEF files
hold the same extraction.

The constraints come in three modes: func (``constraints/brg_func.sdc``),
shift (``brg_shift.sdc``) and capture (``brg_scan_free.sdc``, scan_mode high
with scan_en free, so shift and capture paths are both timed). Each file
reads on its own. The project counts the synchronous ports' delays from the
clock's mean arrival at the registers, which its SDC finds in the built
tree. The hand-off gives them as plain numbers against the clock port at
that corner:
the clock's arrival at the register nearest the mean (early for ``-min``,
late for ``-max``) is added to an input delay and taken from an output
delay. For example, at SS the pixel inputs' ``-max 6100`` becomes ``6270.50``
on r08, where pix_clk reaches that register 170.50 ps late. The board model
(BUFx4 driver, 4 fF load), the derates and every exception stay, each
exception with its reason.

Each Liberty view is written in an OpenROAD session with one corner loaded,
because with several corners loaded the fast view takes the slow corner's
clock-to-output delays and hides hold misses at the level above. It is
written from the func constraints without ``set_driving_cell``, which would
otherwise count the board's driver on the clock port into every arc. The
views carry no derate, so the level above applies the 5% early and late
cell derates to the block as well. Those reach the clock-to-output arcs
only. Setup and hold arcs stay nominal, and an input then reads up to 5% of
its clock latency and data path better than on the netlist (29 ps at SS on
r08).

The read-backs fail on any file that is missing or any line that is not
read, and compare as follows.

.. list-table::
   :header-rows: 1

   * - read-back
     - passes when
   * - netlist, SPEF and constraints, each mode and corner
     - setup and hold WNS and every port's setup and hold slack are within
       2 ps of the project's own session on the database with the project
       SDC, and every exception has a comment beside it
   * - Liberty, each corner
     - every budget port of func meets its budget with the view under a
       wrapper, within 40 ps of the database
   * - LEF and GDS, both read by KLayout
     - same cell and die, the same pin labels on the same layers, each
       label inside a LEF pin shape, and every LEF pin shape drawn alike in
       the GDS
   * - pin table
     - each edge in the order of its list in ``flow/pins/``

Their logs are in ``build/handoff/readback/``, and
``tests/negative/handoff.sh`` shows each of them failing on a bad copy.

Clocks
------

The block has three functional clocks, core_clk (0.900 ns), pix_clk
(13.468 ns) and dsi_clk (8.000 ns), and scan_clk (10.000 ns) for scan test.
The functional clocks are asynchronous to each other, and every crossing
inside the block is synchronised, so the SoC needs no phase or frequency
relation between them. Each functional clock pin, and scan_mode, drives
one BUFx12 placed beside the pin, so the SoC sees a single small input load
on each. The buffer feeds a clock mux (brg_clock_mux, an AO22x2) at the root
of the domain's tree, in the middle of its registers, which passes scan_clk
in place of the functional clock while scan_mode is high. scan_clk has no
entry buffer and drives the three muxes directly.

The SoC balances each clock pin of the block as one sink whose insertion
delay is the block's own, so that the SoC's registers on the port paths are
clocked together with the block's registers. The table gives that
insertion on r09's final layout, from ``make clock-report`` on r09's final
database and its SPEF. A sink's figure is the latest arrival of the rising
edge at its clock pin, counted from the clock port with the 5% late derate
of the constraints, and skew is the spread of those arrivals in one domain.
Register, latch and macro clock pins are counted.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - corner
     - earliest (ps)
     - latest (ps)
     - skew (ps)
     - macro clock pins (ps)
   * - core_clk
     - 9,833
     - SS
     - 310.4
     - 384.3
     - 73.9
     - 318.9 to 379.5
   * - core_clk
     -
     - TT
     - 241.7
     - 302.2
     - 60.6
     - 246.7 to 302.2
   * - core_clk
     -
     - FF
     - 203.9
     - 262.2
     - 58.3
     - 206.5 to 260.0
   * - pix_clk
     - 147
     - SS
     - 144.7
     - 169.8
     - 25.1
     - 153.3 to 155.1
   * - pix_clk
     -
     - TT
     - 110.8
     - 130.8
     - 20.1
     - 115.2 to 117.0
   * - pix_clk
     -
     - FF
     - 92.2
     - 109.7
     - 17.5
     - 94.0 to 95.7
   * - dsi_clk
     - 100
     - SS
     - 150.9
     - 179.7
     - 28.8
     -
   * - dsi_clk
     -
     - TT
     - 115.5
     - 138.6
     - 23.1
     -
   * - dsi_clk
     -
     - FF
     - 96.2
     - 116.4
     - 20.2
     -

In r09 the core tree is over its budget of 350 ps of insertion at SS by
34 ps, with its skew (73.9 ps) and every clock pin's slew (40.0 ps at TT)
inside their limits. The pixel and DSI trees are inside their budgets.

The port budgets count from each clock's mean arrival at the block's
registers, per corner, which the sign-off command reports as its clock
latency figures. Those figures were not recorded from r08 and are not
given here. They come with the next run, together with scan_clk's insertion
in shift, which ``make clock-report`` does not measure.

Port budgets
------------

The table gives the constraints' input and output delays for each port
group. Each is counted from the mean arrival of its clock at the block's
registers, at each corner, and not from the clock pin. For example, the
pixel inputs must be valid 6.100 ns after pix_clk reaches the block's
registers and held for 0.150 ns after it. With r08's pix_clk arrivals at
SS (168 to 179 ps, late derate included), that is roughly 6.27 ns after the
edge at the pix_clk pin. An output delay is the setup time that the
receiving logic needs, and a negative minimum output delay is its hold
time.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min (ns)
     - output delay, max / min (ns)
   * - pixel_valid, pixel_data[95:0], pixel_sof, pixel_eol, pixel_cfg
     - pix_clk
     - 6.100 / 0.150
     -
   * - dsi_word_ready
     - dsi_clk
     - 4.000 / 0.100
     -
   * - dsi_word_data[63:0], dsi_word_valid, dsi_word_last,
       dsi_word_bytes[2:0]
     - dsi_clk
     -
     - 4.000 / -0.100
   * - irq, irq_cause[3:0]
     - core_clk
     -
     - 0.405 / 0.000
   * - every input but the clocks, in shift
     - scan_clk
     - 4.000 / 0.000
     -
   * - every output, in shift
     - scan_clk
     -
     - 4.000 / 0.000

The plan (Port budgets) shows what each budget leaves to the block. Every
input, the clocks included, is assumed to be driven by a BUFx4_ASAP7_75t_R,
and every output to drive 4 fF.

te_in and the three reset pins are asynchronous. Each reaches only the
first stage of its own synchroniser, and is bounded by one period of the
clock it enters (0.900 ns for te_in and core_rst_n, 13.468 ns for
pix_rst_n, 8.000 ns for dsi_rst_n, and 10.000 ns for all four in shift),
with no hold check. In functional mode scan_in is bounded the same way at
0.900 ns, and scan_out is not timed, since neither carries data outside
shift.

Resets
------

Each domain has its own active-low reset pin. A reset pin passes through a
two-register synchroniser (brg_reset_sync) clocked by its domain's clock.
Neither register has an asynchronous reset, because the kit's scan flops
have none, so assertion is synchronised as well as release. The domain
enters reset on the second rising edge of its clock after the pin falls,
its registers take their reset values on the third, and it leaves reset on
the second rising edge after the pin rises. The clocks must therefore run
while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - synchroniser depth
     - minimum low time
   * - pix_rst_n
     - pix_clk
     - 2
     - 216 ns, 16 pix_clk cycles
   * - core_rst_n
     - core_clk
     - 2
     - 216 ns, 240 core_clk cycles
   * - dsi_rst_n
     - dsi_clk
     - 2
     - 216 ns, 27 dsi_clk cycles

The minimum low time is the same 216 ns for every reset (see the interface
document, Resets), with all three clocks running, because a reset of either
side of a FIFO flushes it through a request and acknowledge that cross into
the other domain. The resets need no order among themselves and may be
asserted alone or together. What each reset does at the ports is given in
the interface document.

Pins
----

Pins are placed in the order of ``flow/pins/west.txt``, ``flow/pins/east.txt``
and ``flow/pins/north.txt``: the pixel port on the west edge, the DSI word
port on the east edge, and the interrupt, panel, clock, reset and scan pins
on the north edge. Supply pins are on M9.

The table below is generated from the final database (``make pins-table``).

.. include:: pins_table.rst

Power
-----

The block has one supply, VDD, and one ground, VSS, at 0.70 V nominal. Each
has 16 pin shapes on M9, 1.6 um wide, running south to north over the full
core height. In r08's layout the VSS straps are centred at x = 7.56 +
21.6 k um and the VDD straps at x = 10.76 + 21.6 k um (k = 0 to 15),
from y = 2.15 um to 168.49 um. The grid below them is:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - along the rows
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, and the macros' M4 stripes end on them
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 21.6
     - straps
   * - M8
     - horizontal
     - 1.6, 1.6 apart
     - 21.6
     - straps, 8 per net
   * - M9
     - vertical
     - 1.6, 1.6 apart
     - 21.6
     - straps, 16 per net, the supply pins

Signal routing stays on M2 to M7, so M8 and M9 above the block are free for
the SoC's grid apart from the block's own straps.

The block must be fed at every one of its 32 M9 pin shapes. The sign-off
drop analysis takes each of them as an ideal source, and on that basis r08's
static drop was 2.21% (15.5 mV), with the macro powers stated at 4 mW for
each 256x256 and 1 mW for each 64x64 macro. The block's budget is 3% of the
supply (21 mV) per rail, counted from its M9 pins, and the SoC grid's own
drop to those pins adds to it. The block drew 69.4 mW on the workload in
r08 (about 99 mA).

Scan
----

The block has eight scan chains, each from scan_in[i] to scan_out[i]. They
are stitched after placement by location, domain by domain in the order
pix_clk, core_clk, dsi_clk, and cut into eight chains of equal length to
within one flop. Where a chain passes from one domain to the next it goes
through a lockup latch (DLLx1, named ``scan_lockup_*``), clocked by the
launching flop's clock and open while that clock is low, which gives the
next domain half a scan_clk period of hold margin.

Every scan flop is an SDFHx1, which has only a QN output, so every flop on
a chain inverts. A chain of odd length returns the complement of what was
shifted in, and one of even length returns it unchanged. The lockup latches
do not invert. In r08 the chains were:

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - lockup latch
     - scan_out against scan_in
   * - 0
     - 1,259
     - scan_lockup_0_1, pix_clk to core_clk
     - inverted
   * - 1
     - 1,259
     -
     - inverted
   * - 2 to 6
     - 1,258 each
     -
     - true
   * - 7
     - 1,258
     - scan_lockup_7_2, core_clk to dsi_clk
     - true

That is 10,066 scan flops and two latches. ``make scan-shift`` on r08's
final database shifted a pattern through every chain and got it back after
each chain's length (1,459 shift cycles). The chain order will change in
the next run, because the stitch now also keeps a synchroniser's first
stage off the end of a domain.

Scan test uses the pins as follows:

* scan_mode is held high for the whole test, shift and capture. It makes
  every clock mux pass scan_clk, so one clock drives all three trees. It is
  low in functional use.
* scan_en is high to shift. It selects SI on every scan flop and holds
  every clock gate open through the gate's test enable. It is low for
  capture and in functional use.
* Shift runs on scan_clk at 10.000 ns, with the port budgets of the table
  above. The reset pins and te_in reach only synchroniser first stages,
  whose D input is deselected in shift.

Shift is signed off as its own mode (scan_mode and scan_en high). Capture,
and shift with scan_en free, are timed by ``make scan-timing``, which passed
on r08 at SS, TT and FF (hold +30.7, +15.4 and +3.9 ps, setup above
+4.3 ns). No ATPG was run, so there is no pattern set and no fault
coverage figure, and the equivalence check compares the netlists with
scan_mode and scan_en low only.

Figures that rest on the macro views
------------------------------------

The Liberty views of fakeram7_256x256 and fakeregfile_64x64 have typical
timing only, and the same view serves SS, TT and FF. The project treats
every instance with only a typical view by a 10% derate on its cell delays
(0.90 early, 1.10 late) in place of the 5% on every other cell and net,
in every mode's constraints. The following figures rest on those views and
are estimates:

* Setup and hold slack on every path to or from a macro pin. These are the
  band-buffer and signature-store address, write-data, enable and
  read-capture paths, and the ingress FIFO's write and read paths.
* The hold repair on those paths. The band buses took 2.71% of cell area
  in r08, of the 4.30% of all hold cells.
* The clock arrivals at the 12 macro clock pins, whose buffers drive the
  typical pin capacitance at every corner.
* Power and IR drop, because the macros' power is only the stated 4 mW and
  1 mW.

No port path passes through a macro, since every port is registered in
flops, so the port budgets and the port timing of the hand-off views do
not rest on them. The latency and drain figures are cycle counts from
simulation and do not either.
