Integration notes
=================

Daydream-BRG is delivered as a flat hard block, ``brg``, for ASAP7. The SoC
places two copies, one per eye. This note gives what the integrator needs
beyond the port specification in the interface document.

The layout figures below are in generated tables. The pin table has a
generator of its own (see Pins). Every other table is generated into
``doc/integration_figures.rst`` from one run's records and names that run.
The tables describe release 1.5 and are from run r28 (commit dea5ddf,
``runs/r28_release15.rst``), whose ``make signoff`` built the layout from an
empty folder and ran the sign-off and every own check on it. After another
run they are brought up to date with one command::

  python3 scripts/integration_figures.py --build BUILD --log LOG --run NAME --commit SHA

``BUILD`` is the folder that the run's ``build/`` pointed to, and ``LOG`` is
the output of its ``make signoff``. The script reads the make log (``make
clock-report``, ``make hold-area``, ``make scan-timing``, ``make
scan-shift`` and ``make spares``), the sign-off report
``signoff/brg/report.json`` and the final database
``flow/results/asap7/brg/eco/6_final.odb``, which it opens in an OpenROAD
session of ``scripts/integration_figures.tcl``. With ``--release 1.4`` it
reads release 1.4's database ``flow/results/asap7/brg/eco2/6_final.odb``
and ``signoff/brg_eco2/report.json`` instead, from a ``make signoff`` at
commit e822814. It will not mix runs. The database must be the one that the
report read, the log must print the report's figures, and the spares in use
must be the same in the log and in the database. A record that is missing
stops it with a message that names the record, and nothing is written. The
figures in Hand-off views come from ``make handoff`` on run r28's final
database.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` (``HANDOFF=`` sets
another folder) from a final database of the same build folder, with its
SPEF and GDS, and reads each one back with the tool that uses it. It also
needs the sign-off report of the run that read that database
(``HANDOFF_SIGNOFF_REPORT=`` names another). By default these are
``flow/results/asap7/brg/eco/6_final.odb`` and ``signoff/brg/report.json``.
It never starts a flow run, and without any of these files it stops and
says so.

``make handoff`` on run r28's final database (release 1.5), with the
report of the release run at commit 9796c16, passed every read-back: LEF
and GDS (the same outline, 341.28 x 170.64 um, and 203 pins, supply pins
on M9, obstructions on M1 to M8), the layout netlist (165,293 instances and
46,549 nets, equal to the database's), func and shift timing equal to the
sign-off report's within 0.01 ps (func SS setup +4.31 ps, hold +32.69 ps),
capture mode equal to the project's session on the database, the Liberty
views of all 198 ports at each corner (margins on the arcs of 187 ports),
and the pin order (102 west, 72 east and 27 north pins,
``doc/pins_table.rst`` unchanged but for its header). The spare cells are
in every view: the GDS, the layout netlist and the logical netlist
``brg.v`` hold them with their ties, and the abstract covers them with the other cells'
obstructions. Where this section quotes the contents of a
view as an example, the example is from release 1.1's views (run r15),
whose form release 1.3 keeps.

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
   * - timing for max paths, one file per corner
     - ``brg_SS.lib``, ``brg_TT.lib``, ``brg_FF.lib``
     - OpenSTA, with the early file, against the database's port slacks
   * - timing for min paths, one file per corner
     - ``brg_SS_early.lib``, ``brg_TT_early.lib``, ``brg_FF_early.lib``
     - OpenSTA, with the file above
   * - netlist for timing and simulation
     - ``brg.v``
     - OpenSTA, against the sign-off report and the database's port slacks
   * - netlist for LVS
     - ``brg_layout.v``
     - OpenROAD, against the database's counts
   * - parasitics, one file per corner
     - ``brg_SS.spef``, ``brg_TT.spef``, ``brg_FF.spef``
     - OpenSTA, with ``brg.v``
   * - constraints, one file per mode and corner
     - ``constraints/brg_func_SS.sdc`` to ``constraints/brg_capture_FF.sdc``
     - OpenSTA, with ``brg.v``
   * - pin table
     - ``pins_table.rst``
     - against ``flow/pins/``

The abstract obstructs M1 to M7 over the whole die, and M8 only under the
block's own straps (16 on r15). M9 carries no obstruction, and its VDD and VSS
straps are the supply pins. ``write_abstract_lef`` also obstructs the six
threshold implants (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP) over the whole die.
``views.tcl`` leaves those out, so that the abstract obstructs only layers
that the SoC routes on. The r15 abstract has obstructions on M1 to M8 and on
no cut layer.

``brg.v`` leaves out the fill, tap and decap cells and the supply ports,
which is what timing and simulation tools expect. ``brg_layout.v`` keeps
every cell and connects VDD and VSS (``write_verilog -include_pwr_gnd``) for
LVS at the level above. Its read-back links it in OpenROAD against the
platform's LEFs of the five libraries that the database uses, the three
standard-cell libraries and the two macros. ASAP7 has one set of extraction
rules, so the three SPEF files hold the same extraction.

Constraints
~~~~~~~~~~~

The constraints come in three modes: func (``constraints/brg_func.sdc``),
shift (``brg_shift.sdc``) and capture (``brg_scan_free.sdc``, scan_mode high
with scan_en free, so shift and capture paths are both timed). Each file
reads on its own. The project counts the synchronous ports' delays from the
clock's mean arrival at the registers, which its SDC finds in the built
tree. The hand-off gives them as plain numbers against the clock port at
each corner. The clock's arrival at the register nearest the mean (early for
``-min``, late for ``-max``) is added to an input delay and taken from an
output delay, and a comment above the delays names that register and both
arrivals. For example, the r15 ``brg_func_SS.sdc`` has::

  # pix_clk reaches u_ingress.pixel_word_q[30]$_DFF_P_/CLK at 142.00 ps early and 166.49 ps late
  set_input_delay 6266.49 -clock pix_clk -max [get_ports {pixel_valid pixel_data[*] pixel_sof pixel_eol pixel_cfg}]
  set_input_delay 292.00 -clock pix_clk -min [get_ports {pixel_valid pixel_data[*] pixel_sof pixel_eol pixel_cfg}]

in place of the project's ``-max 6100`` and ``-min 150``. The board model
(BUFx4 driver, 4 fF load), the derates and every exception stay, each
exception with its reason.

Every hand-off timing session reads run-time copies of the kit's three SEQ
views (``readback/liberty/``). In the kit's views the falling CLK to GCLK arc
of each clock gate holds only ``when : "(ENA) + (!ENA * SE)"``, and OpenSTA
then passes no clock edge through a gate whose SE is held high. In shift the
gated registers would lose their clock, and the mean arrival would be taken
over the other registers. The copies drop that condition, and the timing
read-back then meets the sign-off report in shift as in func (hold WNS at SS
24.18 ps against the report's 24.18 on r15).

The hand-off does not keep the project's ``-reference_pin`` form. In shift the reference
register sits behind a clock gate (``u_band_buffer.u_band0_bank2.read_data[47]``
on r15, which scan_clk reaches at 325.52 ps early and 374.11 ps late at SS), and
a tool that reads the kit's clock-gate views would give it no clock.

Liberty views
~~~~~~~~~~~~~

Each Liberty view is written in an OpenROAD session with one corner loaded,
because with several corners loaded the fast view takes the slow corner's
clock-to-output delays. It is written from the func constraints without
``set_driving_cell``, which would otherwise count the board's driver on the
clock port into every arc.

``write_timing_model`` takes every arc at nominal delay, whatever derates
are set, and the level above derates no setup or hold check. The nominal
view (``readback/model_nominal_SS.lib`` and so on) therefore reads most ports
better than the database. ``model_margin.tcl`` times that view under a
wrapper against the func port budgets and puts each port's difference from
the database on the port's arcs. An input's setup and hold checks get its
setup and hold difference, alike in both files. An output's clock-to-output
arc serves both setup and hold, and one arc can't be later for one and
earlier for the other. So ``brg_CORNER.lib`` has those arcs later by the
setup difference, for max paths, and ``brg_CORNER_early.lib`` has them
earlier by the hold difference, for min paths. Both are divided by the 5%
cell derate (1.05 late, 0.95 early) that the level above applies to these
arcs. The table gives the largest differences from ``model_margin_CORNER.log``
on r15, where 187 of the 198 ports got a margin at each corner.

.. list-table::
   :header-rows: 1

   * - nominal view better than the database (ps)
     - SS
     - TT
     - FF
   * - input setup
     - 30.64 (dsi_word_ready)
     - 21.18 (dsi_word_ready)
     - 16.39 (dsi_word_ready)
   * - input hold
     - 10.29 (dsi_word_ready)
     - 8.16 (dsi_word_ready)
     - 7.16 (pixel_data[84])
   * - inputs bounded with ``-ignore_clock_latency`` (scan_in, te_in,
       resets)
     - 302.85 (scan_in[1])
     - 236.04 (scan_in[1])
     - 199.69 (scan_in[1])
   * - output setup, on ``brg_CORNER.lib``
     - 6.81 (dsi_word_data[60])
     - 5.44 (dsi_word_data[59])
     - 4.98 (dsi_word_data[59])
   * - output hold, on ``brg_CORNER_early.lib``
     - 21.75 (dsi_word_data[0])
     - 13.81 (dsi_word_data[0])
     - 9.88 (dsi_word_data[0])

The level above must read the pair as the read-back does, with the global
cell derates of the hand-off constraints applied to the block::

  read_liberty -max brg_SS.lib
  read_liberty -min brg_SS_early.lib

The margins are fitted under the read-back's board model (BUFx4 driver,
4 fF load). Other drivers and loads were not checked.

Read-backs
~~~~~~~~~~

The read-backs fail on any file that is missing or any line that is not
read, and compare as follows.

.. list-table::
   :header-rows: 1

   * - read-back
     - passes when
   * - LEF and GDS, both read by KLayout
     - same cell and die, the same pin labels on the same layers, each label
       inside a LEF pin shape, every LEF pin shape drawn alike in the GDS,
       supply pins on M9 and signal pins on M1 to M7 only, an obstruction on
       each of M1 to M7, none on M9 or on any layer but M1 to M8 and V1 to V7,
       and every obstruction layer of the LEF text read by KLayout
   * - layout netlist, linked by OpenROAD
     - instance, net and connected instance pin counts and the instance pins
       on VDD and on VSS equal the database's, and every supply pin of every
       instance is on one of those nets
   * - sign-off report
     - its inputs are this database and the checkout's ``brg_func.sdc`` and
       ``brg_shift.sdc`` (same SHA-256), and it gives setup and hold WNS of
       func and shift at SS, TT and FF
   * - netlist, SPEF and constraints, each mode and corner
     - the constraints source nothing and call no project helper, and every
       exception has a comment beside it. Setup and hold WNS read at most
       1 ps better and 2 ps worse than the sign-off report (func and shift),
       or than the project's own session on the database with the project SDC
       (capture, which sign-off does not time). Every port's setup and hold
       slack is within 2 ps of that database session
   * - Liberty pair, each corner
     - under a wrapper with the func port budgets, every port meets its
       budget, and its setup and hold slack reads at most 1 ps better and
       40 ps worse than on the database
   * - pin table
     - each edge in the order of its list in ``flow/pins/``

On r15 the LEF and GDS agreed on 203 pins (VDD and VSS on M9) and 233 pin
shapes. ``brg_layout.v`` linked with 161,728 instances, 43,985 nets and
474,326 connected instance pins, 161,728 of them on each of VDD and VSS, as
in the database. The pin table had 102 west, 72 east and 27 north pins in
order. The Liberty pair read every one of the 198 ports at the database's
setup and hold slack to 0.01 ps at SS, TT and FF. The timing read-back gave
the figures below, held to the sign-off report in func and shift and to the
database session in capture, and no port differed from the database session
by more than 0.01 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - held to (ps)
     - hold WNS (ps)
     - held to (ps)
   * - func
     - SS
     - 86.28
     - 86.28
     - 33.06
     - 33.06
   * - func
     - TT
     - 285.31
     - 285.31
     - 17.46
     - 17.46
   * - func
     - FF
     - 318.44
     - 318.44
     - 10.05
     - 10.05
   * - shift
     - SS
     - 4351.71
     - 4351.71
     - 24.18
     - 24.18
   * - shift
     - TT
     - 4451.68
     - 4451.68
     - 17.46
     - 17.46
   * - shift
     - FF
     - 4505.12
     - 4505.12
     - 10.05
     - 10.05
   * - capture
     - SS
     - 4351.71
     - 4351.71
     - 20.98
     - 20.98
   * - capture
     - TT
     - 4451.68
     - 4451.68
     - 17.46
     - 17.46
   * - capture
     - FF
     - 4505.12
     - 4505.12
     - 10.05
     - 10.05

The logs are in ``build/handoff/readback/``. ``tests/negative/handoff.sh``
shows each read-back failing on a bad copy of the SS views: swapped west
pins, a renamed LEF pin, an LVTN obstruction, a layout netlist without its
first instance, a pixel input delay 50 ps off, an exception on an unknown
pin, the shift ``-min`` delay that the kit's clock-gate views give, a report
5 ps below the views' shift hold, a report without shift figures, a report of
another database, the nominal Liberty view and an irq 200 ps slower.

The following are left open:

* A tool that reads the kit's clock-gate views leaves the gated registers
  untimed in shift. The port delays are plain numbers against scan_clk, so
  they keep their clock.
* A tool that reads ``brg_CORNER.lib`` alone, for min paths as well, reads
  each output's hold better than the database by its hold margin plus
  0.95/1.05 of its setup margin. From ``model_margin_SS.log`` of r15 that
  comes to about 25.6 ps at SS on dsi_word_data[0] (21.75 and 4.24 ps).
  That reading was not timed.
* OpenROAD's own messages from linking ``brg_layout.v`` go to
  ``netlist.log`` and are not scanned, since they begin with ``[WARNING``
  and the read-back matches only lines that begin with ``Warning`` or
  ``Error``. On r15 they were 178 ORD-2011 lines, each a LEF master with no
  Liberty cell, as no Liberty is read there. Only the counts guard this
  read-back.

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
     - 16 pix_clk cycles
   * - core_rst_n
     - core_clk
     - 2
     - 240 core_clk cycles
   * - dsi_rst_n
     - dsi_clk
     - 2
     - 27 dsi_clk cycles

Each reset must be held low for at least 16 pix_clk, 240 core_clk and 27
dsi_clk cycles (216 ns at the rated clocks), with all three clocks running,
because a reset of either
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
It was last generated from run r28's final database (release 1.5), with
the same pins as r15's, r16's, r21's, r23's and r25's.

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

Release 1.5's layout is stitched afresh from its own placement, so its
chains are not release 1.4's. The table gives each chain's length and
whether it returns the pattern or its complement, and a chain test must take
both from the table of the release that it tests. In release 1.4, the
metal-only change put the spare flop of u_status.te_both_q on chain 7,
which then returned the complement of what release 1.3's chain 7 returned.

The chains are traced in the final database. Each trace starts at a
scan_in pin and follows the net through buffers, delay cells and inverters
to the next SI pin or lockup latch D pin, and goes on from that flop's QN or
that latch's Q until it reaches scan_out. A chain's flops are the SDFH
cells it reaches, spare flops included, and its inversions are those flops
plus the inverters passed. A lockup latch's clocks are those of its own
clock pin and of the flop after it, each followed back to its clock mux.
The script fails on a
net with no scan successor or more than one, and on a chain that ends on
another chain's scan_out. The line under the table counts the scan flops
that the chains reach against all of them, where a spare flop in use counts
as a scan flop and an unused one does not. The last column is the result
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

Hold into the first stage of every synchroniser is not timed in
``brg_scan_free.sdc``. In shift, scan_en deselects D. In capture D is
selected, and one scan_clk pulse reaches the pix_clk and dsi_clk leaves 100
to 190 ps ahead of the core_clk leaves at SS, so a core_clk first stage fed
from a pix_clk or dsi_clk flop can take the new value in the same pulse,
where ATPG expects the old one. ATPG must therefore mask the values that
these flops capture:

.. list-table::
   :header-rows: 1

   * - first stages (``meta_q``)
     - flops
     - domain
     - fed from
   * - ``u_ingress.u_write_pointer_sync`` (ingress write pointer)
     - 7
     - core_clk
     - pix_clk
   * - ``u_ingress.u_pixel_request_sync``, ``u_ingress.u_pixel_ack_sync``
       (pixel flush request and acknowledge)
     - 2
     - core_clk
     - pix_clk
   * - ``u_ingress.u_overflow_sync`` (overflow toggle)
     - 1
     - core_clk
     - pix_clk
   * - ``u_egress.u_read_pointer_sync`` (egress read pointer)
     - 5
     - core_clk
     - dsi_clk
   * - ``u_egress.u_dsi_request_sync``, ``u_egress.u_dsi_acknowledge_sync``
       (DSI flush request and acknowledge)
     - 2
     - core_clk
     - dsi_clk
   * - ``u_egress.u_done_sync`` (burst-done toggle)
     - 1
     - core_clk
     - dsi_clk
   * - ``u_ingress.u_read_pointer_sync``, ``u_ingress.u_core_request_sync``,
       ``u_ingress.u_core_ack_sync``
     - 9
     - pix_clk
     - core_clk
   * - ``u_egress.u_write_pointer_sync``, ``u_egress.u_core_request_sync``,
       ``u_egress.u_core_acknowledge_sync``
     - 7
     - dsi_clk
     - core_clk

The first 18 are the ones at risk. The last 16 capture from core_clk flops,
whose leaves come later, but their hold is not timed either, so they are
masked as well. The reset synchronisers and ``u_status.u_te_sync`` take D
from pins, which the tester holds still through capture.

No ATPG was run, so there is no pattern set and no fault coverage figure,
and the equivalence check compares the netlists with scan_mode and scan_en
low only.

Spare cells
-----------

The layout holds 40 groups of spare cells for metal-only changes, 680 cells
in all (the plan, Spare cells, gives the mix and the reasons). Each group
has three INVx1, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, two XOR2x1,
two XNOR2x1, a BUFx2 and an SDFHx1, all standard-Vt (``_ASAP7_75t_R``), in
two abutted rows, with two TIELOx1 cells that hold every input low. The
outputs are left open. Ten groups stand in front of the pin edges of the ten
macros, and the other 30 lie among the registers of the units, in proportion
to the logic around them.

Release 1.5's layout places all 680 spares afresh and uses none of them.
Release 1.4 used 11 of release 1.3's spares, seven of group ingress1 and
four of status0, for the te_both register and its interrupt logic, which
release 1.5 holds in its own logic. Using a spare keeps that change as the
worked example.

.. figure:: ../runs/spares.png

   Spare groups (red, drawn 1 um larger than they are) on the final layout
   of run r28 (release 1.5, no spare used), with the cells
   coloured pale by unit. The spares are FIRM from global placement on, so
   every later stage leaves them in place.

The table gives each group's centre, the macro or unit that it serves and
its spares in use, from ``make spares`` on the final database of the run
that the table names:

.. include:: integration_figures.rst
   :start-after: .. begin spare_groups
   :end-before: .. end spare_groups

Names follow ``spare_GROUP_KIND_INDEX``, for example ``spare_crc0_xor2_1``
or ``spare_band0bank1_sdfh_0``, and the ties of a group drive the nets
``spare_GROUP_low_0`` and ``spare_GROUP_low_1``. ``make spares`` lists every
group with its place and checks it against the plan on the final layout,
where every spare must be tied and open. Given a patch
(``BRG_SPARE_PATCH=eco/eco2/te_both.patch``, as ``make signoff`` passed it
on release 1.4's database at commit e822814), it checks each used spare
against the patch and lists it on a line of its own.

Using a spare
~~~~~~~~~~~~~

A metal-only change keeps the cells and their places and changes wires and
vias only. We take release 1.4's change as the example. It adds te_both,
configuration bit 36, which makes either edge of te_in set irq_cause[0]
(see the interface document). It may change only M1 to M5 and the vias V1
to V4 between them, which is nine masks (M1, V1, M2, V2, M3, V3, M4, V4 and
M5, see the plan, Release 1.4). M1 takes only the landings of new V1 vias on the cells'
pins, because every new connection reaches a pin through V1, and the new
wires run on M2 to M5. V0 and every layer from V5 up are kept, so nothing
above M5 changes.

1. Pick the groups. The register and the configuration decode use group
   ingress1, whose flop lies 4.5 um from u_status.te_polarity_q, and the
   edge logic uses group status0, beside irq_cause[0]. Every group lies
   within 10 um of the registers or macro pins that it serves.
2. Write the logical patch against release 1.3's synthesis netlist
   (``eco/eco2/te_both.patch``). It names the spares, the tie that each
   connection cuts, the live pins that move and the function of each new
   net. The table below gives the spares it uses, with the nets as the
   patch names them.
3. Cut the ties. Every input that the patch uses leaves its tie net
   (``spare_ingress1_low_0`` or ``_1``, ``spare_status0_low_0`` or ``_1``).
   These are 18 data inputs, the flop's D among them, and the flop's CLK,
   SI and SE, 21 in all.
   ``spare_ingress1_inv_2`` keeps its input on the tie, because its output
   must be the constant 1 that the reserved check takes on its bit 36 input
   (active low). No input of a used spare is left open. The logic spares
   and the tie nets are dont_touch, so ``flow/eco2.tcl`` clears that while
   it edits and sets it again afterwards. In run r25 the four tie nets of
   the two groups fell apart without their cut stubs and were routed again.
4. Connect the spares. An input on an existing net is tapped from the
   nearest buffered copy of that net whose wires stay at or below M5, for
   example ``spare_ingress1_nand2_0/A`` on net5393, a copy of ``_20443_``,
   in run r25. Two live pins move to new nets. ``_30192_/D``, the reserved
   check's bit 36 input (an AND4), goes from ``_09375_`` (on the layout
   its buffered copy net4958) to reserved_bit36_off, and ``_46904_/B``, the AND2 through which the core
   reset still clears irq_cause[0], goes from ``_22803_`` to te_cause_set.
5. Clock the flop and stitch it in. Its CLK leaves ``spare_ingress1_low_0``
   for the clock net of u_status.te_polarity_q (``clock_delay_177_net`` in
   run r25). The leaf takes one more clock pin of 0.48 fF (the TT Liberty),
   so its skew must be checked again. In run r25 the new flop's clock
   arrived 0.3 ps after te_polarity_q's at SS and at FF. The flop then goes
   into a scan chain in front of the nearest flop of one of the shortest
   chains, preferring one on its own clock net. That is chain 7 in front of
   ``u_ingress.cfg_clear[1]`` in run r25. The spare's SI takes that flop's
   scan-in net and its SE that flop's scan-enable net, and its QN drives
   that flop's SI. QN is the flop's only output, so the bit is held
   inverted on te_both_qn, which the AOI22 and status0's first NOR2 take as
   it is.
6. Route with ``make eco2``. ``flow/eco2.tcl`` applies the patch to release
   1.3's final database and takes guides on M2 to M5 from the global
   router, ``flow/eco2_route.tcl`` routes the nets without wires on M2 to
   M5 with every other wire kept, and the stock final report and GDS
   follow. A net that gains a pin is routed again, and so is a net whose
   M1, V1 or M2 wires come within spacing of a used spare's pins. A net
   that only loses a pin keeps its wires less the stub to that pin. That is
   how net4958, a buffered copy of capture bit 36 with an M6 segment, loses
   the reserved check's input without a new route. The router writes back
   some kept clock nets with a non-default rule without their TAPER
   segments, so their wires are saved before it runs and put back after.
   No cell is added, removed, moved or resized, fill included, and there is
   no repair round. Hold and slew on the new paths must be met by the
   spares and their wires alone, and the stage fails on a router violation,
   on slew, capacitance or fanout over its limit at any corner, or on
   core_clk's latest sink over its limit at SS. In run r25 the edit found
   30 nets to route and the stub of net4958, and the route ended with 0
   violations and 19 kept clock nets put back.
7. Sign the change off as an ECO of its own, with
   ``signoff/brg_eco2.toml``. Its [frozen] table starts from release 1.3's
   final database, keeps base_layers, pins, pin_order and outline, and
   names the kept layers (V0, V5 to V9, M6 to M9 and Pad). Its goals allow
   no cell added, removed, moved or resized and at most 40 rerouted nets.
   equiv compares the layout with release 1.3's synthesis netlist with the
   same patch applied (``make eco2-synth``), which holds the same gates,
   and rtl compares it with the release 1.4 RTL. ``make signoff`` then runs
   every own check on the changed database, ``make spares`` with the patch
   among them.

.. list-table:: Spares used by release 1.4 (eco/eco2/te_both.patch)
   :header-rows: 1

   * - spare
     - drives
     - function
     - inputs taken off their ties (net)
   * - spare_ingress1_nor2_0
     - te_both_write
     - te_write (capture bit 35) of an accepted word
     - A (_11952_), B (_09376_)
   * - spare_ingress1_inv_0
     - te_both_write_n
     - its complement, for the select
     - A (te_both_write)
   * - spare_ingress1_aoi22_0
     - te_both_next
     - capture bit 36 on a write, else the register
     - A1 (te_both_write), A2 (_09375_), B1 (te_both_write_n), B2
       (te_both_qn)
   * - spare_ingress1_nand2_0
     - te_both_d_n
     - the next state, cleared by the core reset, inverted
     - A (_20443_), B (te_both_next)
   * - spare_ingress1_inv_1
     - te_both_d
     - the register's input
     - A (te_both_d_n)
   * - spare_ingress1_sdfh_0
     - te_both_qn
     - u_status.te_both_q, inverted at QN
     - D (te_both_d), CLK, SI and SE (step 5)
   * - spare_ingress1_inv_2
     - reserved_bit36_off
     - constant 1 on the reserved check's bit 36 input
     - none, A stays tied
   * - spare_status0_xor2_0
     - te_edge_n
     - high while te_core equals te_level_q, so low on an edge
     - A (u_status.u_te_sync.q[0]), B (_10041_)
   * - spare_status0_nor2_0
     - te_both_edge
     - an edge of either direction while te_both is set
     - A (te_both_qn), B (te_edge_n)
   * - spare_status0_nor2_1
     - te_cause_set_n
     - release 1.3's set term of irq_cause[0] or te_both_edge, inverted
     - A (_22803_), B (te_both_edge)
   * - spare_status0_inv_0
     - te_cause_set
     - the new set term of irq_cause[0], before the core reset
     - A (te_cause_set_n)

.. figure:: ../runs/eco2_change.png

   Release 1.4's change on run r25's layout (``make eco2-picture``, 76 to
   116 um by 108 to 128 um). The used
   spares are dark red and the other spares pale, and the changed nets'
   wires are on M2 (blue), M3 (green), M4 (orange) and M5 (purple). Group
   ingress1 is at the lower left and status0 at the upper right.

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
