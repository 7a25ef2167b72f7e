Integration notes
=================

Daydream-BRG is delivered as a flat hard block, ``brg``, for ASAP7. The SoC
places two copies, one per eye. This note gives what the integrator needs
beyond the port specification in the interface document.

The layout figures below are in generated tables. The pin table has a
generator of its own (see Pins). Every other table is generated into
``doc/integration_figures.rst`` from one run's records, names that run, and
is now run r14's, the last clean ``make signoff`` (commit fac221f,
``runs/r14_clean_signoff.rst``). After another run these tables are brought
up to date with one command::

  python3 scripts/integration_figures.py --build BUILD --log LOG --run NAME --commit SHA

``BUILD`` is the folder that the run's ``build/`` pointed to, and ``LOG`` is
the output of its ``make signoff``. The script reads the make log (``make
clock-report``, ``make hold-area``, ``make scan-timing`` and ``make
scan-shift``), the sign-off report ``signoff/brg/report.json`` and the final
database ``flow/results/asap7/brg/eco/6_final.odb``, which it opens in an
OpenROAD session of ``scripts/integration_figures.tcl``. It will not mix
runs. The database must be the one that the report read, and the log must
print the report's figures. A record that is missing stops it with a message
that names the record, and nothing is written. The two examples in Hand-off
views below are still run r08's.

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
relation between them. Each functional clock pin, and scan_mode, drives a
single entry buffer placed beside the pin, so the SoC sees one small input
load on each. The buffer feeds a clock mux (brg_clock_mux, an AO22x2) at the
root of the domain's tree, in the middle of its registers, which passes
scan_clk in place of the functional clock while scan_mode is high. scan_clk
has no entry buffer of its own. The tree stage buffers it, and that small
tree drives the three muxes. The table gives the cell on each of these pins.
Note that the ECO may size an entry buffer up for slew.

.. include:: integration_figures.rst
   :start-after: .. begin port_cells
   :end-before: .. end port_cells

The port budgets count from each clock's mean arrival at the block's
registers, at each corner, and the sign-off command measures that mean on
the final layout. For the SoC's clock tree, each clock pin of the block is
therefore one sink, and the insertion delay to give it is the mean arrival
in the table below, so that the SoC's registers on the port paths are
clocked together with the block's. Of the registers on port paths, the
table also gives the one farthest from the mean and the sign-off limit on
that distance. scan_clk is measured the same way in shift.

.. include:: integration_figures.rst
   :start-after: .. begin clock_arrival
   :end-before: .. end clock_arrival

The spread of the whole tree comes from ``make clock-report``, which times
the final database on its extracted parasitics, one corner per session. A
sink's figure is the latest arrival of the rising edge at its clock pin,
counted from the clock port with the 5% late derate of the constraints, and
skew is the spread of those arrivals in one domain. Register, latch and
macro clock pins are counted, and clock gates are not. The verdict is the
report's own, against 350 ps of insertion and 80 ps of skew in every domain
and corner, and 60 ps of clock-pin slew at TT. The slew at SS and FF is
printed only.

.. include:: integration_figures.rst
   :start-after: .. begin clock_insertion
   :end-before: .. end clock_insertion

Port budgets
------------

The table gives the constraints' input and output delays for each port
group. Each is counted from the mean arrival of its clock at the block's
registers, at each corner, and not from the clock pin. For example, the
pixel inputs must be valid 6.100 ns after pix_clk reaches the block's
registers and held for 0.150 ns after it. Seen from the pix_clk pin, both
times grow by pix_clk's mean arrival at that corner (Clocks, mean arrival
table). An output delay is the setup time that the receiving logic needs,
and a negative minimum output delay is its hold time.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min (ns)
     - output delay, max / min (ns)
   * - pixel_valid, pixel_data[95:0], pixel_sof, pixel_eol, pixel_cfg
     - pix_clk
     - 6.100 / 0.150
     - none
   * - dsi_word_ready
     - dsi_clk
     - 4.000 / 0.100
     - none
   * - dsi_word_data[63:0], dsi_word_valid, dsi_word_last,
       dsi_word_bytes[2:0]
     - dsi_clk
     - none
     - 4.000 / -0.100
   * - irq, irq_cause[3:0]
     - core_clk
     - none
     - 0.405 / 0.000
   * - every input but the clocks, in shift
     - scan_clk
     - 4.000 / 0.000
     - none
   * - every output, in shift
     - scan_clk
     - none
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
on the north edge. Supply pins are on M9 (see Power).

The table below is generated from a final database by ``make pins-table``.
It was last generated from run r09's, and the same script run on r14's
final database gives the same table.

.. include:: pins_table.rst

Power
-----

The block has one supply, VDD, and one ground, VSS, at 0.70 V nominal. Each
is reached only through its pin shapes on M9, which run south to north over
the full core height.

.. include:: integration_figures.rst
   :start-after: .. begin supply_pins
   :end-before: .. end supply_pins

The grid below the pins is built by ``flow/pdn.tcl``. M1 and M2 carry the
cell rails along the rows. M5 and M6 form a fine mesh that the M2 rails and
the macros' own M4 supply stripes connect to, and M7, M8 and M9 carry the
coarse straps, of which the M9 straps are the supply pins. The table counts
the stripes and rails of each net in the final database. A rail that a macro
interrupts counts once in the count column and once per piece in the shapes
column.

.. include:: integration_figures.rst
   :start-after: .. begin supply_straps
   :end-before: .. end supply_straps

Signal routing stays on M2 to M7 (``flow/config.mk``), so M8 and M9 above
the block are free for the SoC's grid apart from the block's own straps.

The block must be fed at every one of its M9 pin shapes. The sign-off drop
analysis is static and takes each of them as an ideal source. The block's
budget is 3% of the supply (21 mV) per rail, counted from its M9 pins, and
the SoC grid's own drop to those pins adds to it. Power is computed at TT
with the activity of the testbench's workload run, which has no cell delays,
so glitch power is left out. The supply current is the total power divided
by 0.70 V.

.. include:: integration_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

.. include:: integration_figures.rst
   :start-after: .. begin ir_drop
   :end-before: .. end ir_drop

Scan
----

The block has eight scan chains, each from scan_in[i] to scan_out[i]. They
are stitched after placement by location (``flow/scan_stitch.tcl``), domain
by domain in the order pix_clk, core_clk, dsi_clk, and cut into eight chains
of equal length to within one flop. Neither a chain nor a domain ends on a
synchroniser's first stage. Where a chain passes from one domain to the
next it goes through a lockup latch (DLLx1, named ``scan_lockup_*``),
clocked by the launching flop's clock and open while that clock is low,
which gives the next domain half a scan_clk period of hold margin.

Every scan flop is an SDFH cell, mostly SDFHx1 and a few of larger drive
where the flow resized a flop. These cells have only a QN output, so
every flop on a chain inverts, and so does any inverter on the scan path. A
chain with an odd number of inversions returns the complement of what was
shifted in, and one with an even number returns it unchanged. The lockup
latches and the delay cells of the hold repair do not invert.

The chains are traced in the final database. Each trace starts at a
scan_in pin and follows the net through buffers, delay cells and inverters
to the next SI pin or lockup latch D pin, and goes on from that flop's QN or
that latch's Q until it reaches scan_out. A chain's flops are the SDFH
cells it reaches, and its inversions are those flops plus the inverters
passed. A lockup latch's clocks are those of its own clock pin and of the
flop after it, each followed back to its clock mux. The script fails on a
net with no scan successor or more than one, and on a chain that ends on
another chain's scan_out. The line under the table counts the scan flops
that the chains reach against all of them. The last column is the result
of ``make scan-shift``, which simulates a pattern through every chain of
the same database.

.. include:: integration_figures.rst
   :start-after: .. begin scan_chains
   :end-before: .. end scan_chains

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
and shift with scan_en free, are timed by ``make scan-timing`` on the final
database and its SPEF at SS, TT and FF.

.. include:: integration_figures.rst
   :start-after: .. begin scan_timing
   :end-before: .. end scan_timing

No ATPG was run, so there is no pattern set and no fault coverage figure,
and the equivalence check compares the netlists with scan_mode and scan_en
low only.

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
* The hold repair on those paths, which is the band-bus and ingress FIFO
  rows of the table below.
* The clock arrivals at the macro clock pins (Clocks, clock insertion
  table), whose buffers drive the typical pin capacitance at every corner.
* Power and IR drop, because the macros' power is only what their Liberty
  views and the sign-off configuration state (4 mW for each 256x256 and
  1 mW for each 64x64 macro).

``make hold-area`` follows each hold buffer and delay cell forward through
buffers and logic to the register, latch, macro and port pins where its
paths end, and counts it under the first of band buses, ingress FIFO and
scan-in that one of those pins belongs to.

.. include:: integration_figures.rst
   :start-after: .. begin hold_area
   :end-before: .. end hold_area

No port path passes through a macro, since every port is registered in
flops, so the port budgets and the port timing of the hand-off views do
not rest on them. The latency and drain figures are cycle counts from
simulation and do not either.
