Daydream-BRG plan
=================

Daydream-BRG is a DSI video-to-command-mode bridge with partial self-refresh.
It takes 1920 x 1080 at 120 Hz from the display pipeline, four RGB888 pixels
per pix_clk, cuts each frame into tiles of 128 pixels by 4 lines, and sends
only the tiles whose CRC-32 changed since the previous frame to a
command-mode micro-OLED panel over DSI. Static content costs no link time.
The block is built flat in ASAP7 at 1.11 GHz. The ports, packets and resets are
specified in the interface document; this document gives the rates, units,
memories, clocks, floorplan and budgets behind them.

Rates
-----

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - video timing
     - 2200 x 1125 total, 1920 x 1080 active, 297 Mpixel/s
   * - input word
     - 4 pixels, 96 bits, one per pix_clk (13.468 ns); a line is 550 clocks,
       480 of them active
   * - band
     - 4 lines = 2,200 pix_clk = 29.63 us = 32,921 core_clk cycles
   * - band word
     - 256 bits; a 1920-pixel line is 5,760 bytes = 180 words, a band 720
   * - tile
     - 128 pixels x 4 lines = 48 band words; 15 columns at full width
   * - frame
     - 270 bands, 4,050 tiles
   * - link
     - 64 bits per dsi_clk (125 MHz) = 1.0 GB/s
   * - fully dirty band
     - 23,040 payload bytes + 29 framing bytes = 23,069 bytes in 2,884 words,
       2,883 word intervals = 23.064 us = 25,627 core_clk cycles, 77.8% of a
       band time

The pixel stream brings one band word every 40 core_clk cycles during an
active line, so the core datapath is idle most of the time. Its difficulty is
timing at 900 ps over a long outline, the 20-cycle latency bound and hold on
the wide macro buses.

Units
-----

Data flows west to east.

.. list-table::
   :header-rows: 1

   * - unit
     - clocks
     - job
   * - brg_ingress
     - pix, core
     - pixel input registers, the two-clock FIFO (two fakeregfile_64x64 side by
       side, 128 bits by 64 entries, Gray pointers), configuration decode
   * - brg_pack
     - core
     - 96-bit to 256-bit gearbox, line, band and tile position, band writes
   * - brg_crc
     - core
     - CRC-32 per tile, 256 bits per cycle, 15 running states
   * - brg_sigstore
     - core
     - signature RAM (two fakeram7_256x256), fetch of the previous frame's
       values, compare, hold registers, write-back, band valid bits
   * - brg_band_buffer
     - core
     - six fakeram7_256x256, two bands of three banks, bank arbiter, per-macro
       registers
   * - brg_window
     - core
     - dirty columns to at most WINDOW_SLOTS windows, band queue, drops,
       done reports
   * - brg_formatter
     - core
     - CASET, PASET and memory-write packets, ECC, checksum, byte aligner
   * - brg_egress
     - core, dsi
     - 16 x 64-bit flop FIFO (storage on core_clk, Gray pointers), DSI word
       port, flush handshakes
   * - brg_status
     - core
     - TE synchroniser, interrupt causes, enables and clears
   * - wrappers
     -
     - brg_band_ram, brg_fifo_ram, brg_clock_gate, brg_clock_mux, brg_sync,
       brg_reset_sync

Band buffer layout
~~~~~~~~~~~~~~~~~~

Word w of line l (0 to 3) of a band lives in bank w mod 3 of that band's
buffer, at address 60 l + floor(w / 3). The highest address is 239. Each
bank has its own address, write data, chip enable and read capture registers
in the macro channel.

Signature layout
~~~~~~~~~~~~~~~~

Tile t = 15 b + c is lane t mod 8 (bits 32 (t mod 8) + 31 down to 32 (t mod
8)) of signature word t / 8. Words 0 to 255 are in signature bank 0 and 256 to
506 in bank 1. A band's 15 tiles span two or three words.

Unit interfaces
~~~~~~~~~~~~~~~

All in core_clk, all pulses one cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - band_start, band_start_buffer
     - pack
     - window
     - the first word of a band is written into that buffer in this cycle
   * - band_complete, _buffer, _row[8:0], _dirty[14:0], _ncols[3:0],
       _width[11:0], _config[3:0]
     - sigstore
     - window
     - a band's last word was written and compared; dirty already includes
       the band's valid bit; columns at and above ncols are 0
   * - read_valid, read_buffer, read_line[1:0], read_word[7:0], read_ready
     - formatter
     - band_buffer
     - band word request, taken when read_valid and read_ready are both high
   * - read_data_valid, read_data[255:0]
     - band_buffer
     - formatter
     - the word, a fixed four cycles after the request was taken, in order
   * - band_result, _buffer, _row[8:0], _config[3:0], _sent
     - window
     - sigstore
     - a band's burst has ended: sent = 1 when its last word was reported
       done, 0 when it was dropped or cut by a DSI reset; none for a burst
       still in the list when a later band of its buffer completes
   * - drop_event
     - window
     - status
     - a band was dropped
   * - cfg_reject, cfg_enable_write, cfg_enable[3:0], cfg_clear[3:0]
     - ingress
     - status
     - configuration decode results
   * - fifo_overflow
     - ingress
     - status
     - a pixel word was lost to a full ingress FIFO (already in core_clk)

The sigstore writes back a band only when band_result has sent = 1, the hold
register of that buffer still holds that row, and the configuration number
equals the current one. Otherwise it marks the row invalid.

Latency budget
~~~~~~~~~~~~~~

The interface document bounds the time from the band-buffer write of a band's
last word to the egress FIFO write of the first payload word at 20 core_clk
cycles. The budget by stage, in cycles after that write:

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
   * - last word's CRC update (data term, then state term)
     - 2
   * - compare with the fetched signatures, band_complete registered
     - 3
   * - gap lengths, then gap ranking
     - 5
   * - window bounds queued, window taken by the formatter
     - 7
   * - CASET header starts, first band-word read requested
     - 8
   * - read taken by the bank arbiter (request stage, then macro)
     - 9
   * - first band word captured beside the macro
     - 12
   * - byte shifter, merge, egress word 3 written
     - 16

The RTL measures 14 to 17 cycles on this path, depending on read_ready,
which leaves three cycles of margin for register stages that timing closure
may add.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - clocks
     - use
   * - u_band_buffer/u_band<n>_bank<k>
     - fakeram7_256x256
     - 33.25 x 84.0
     - core
     - band n, bank k, 240 of 256 words
   * - u_sigstore/u_sig_bank<k>
     - fakeram7_256x256
     - 33.25 x 84.0
     - core
     - 4,050 signatures, eight per word
   * - u_ingress/u_fifo_ram<k>
     - fakeregfile_64x64
     - 8.36 x 28.0
     - wclk pix, rclk core
     - ingress FIFO, 64 entries of 128 bits

The macros' Liberty views are typical only, so they carry a 10% derate, and
every figure that rests on them is an estimate. A macro's clock pin is never
gated; its access is enabled by ce_in, registered beside it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - mode
   * - core_clk
     - 0.900 ns
     - 25 / 10 ps
     - func
   * - pix_clk
     - 13.468 ns
     - 400 / 10 ps
     - func
   * - dsi_clk
     - 8.000 ns
     - 240 / 10 ps
     - func
   * - scan_clk
     - 10.000 ns
     - 300 / 10 ps
     - shift

Each functional clock passes through a brg_clock_mux that selects scan_clk
when scan_mode is high. The two signed-off modes are func (scan_mode 0,
scan_en 0) and shift (scan_mode 1, scan_en 1). Every register group of eight
bits or more that has an enable is clocked through a brg_clock_gate, whose
test enable is scan_en.

Clock tree budget
~~~~~~~~~~~~~~~~~

The specification allows each functional domain at most 350 ps of
insertion delay at SS and 80 ps of skew, and every clock pin at most 60 ps
of slew at TT. We keep 50 ps of the insertion back for what the tree stage
cannot see (routed wire in place of estimates, and the ECO after routing),
and split the other 300 ps by stage. At SS a clock buffer with its input
wire takes about 30 ps (23 to 42 ps per BUFx12 or BUFx8 stage in the SS
stage tables of r08's final-layout clock report, leaving out one leaf
behind 59 ps of wire), so 300 ps buys about ten cells in series.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - budget at SS (ps)
     - r08, latest core_clk sink at SS (ps)
   * - port, entry buffer and clock mux
     - 1 to 2
     - 40
     - 62.8
   * - trunk
     - 5
     - 150
     - 115.5
   * - clock gate
     - 1
     - 40
     - 63.4
   * - leaves
     - 2
     - 70
     - 176.8
   * - margin
     -
     - 50
     -
   * - insertion
     - 9 to 10
     - 350
     - 418.6

Five trunk levels at a fan-out of three give 3^5 = 243 branches, more than
the 121 clock gates of the first placement (r02). At about 50 um a level
they also cover the 252 um from the middle of the core, where each clock
mux stands, to a far corner (168.5 um across plus 83.2 um up). The gate
stage is one ICG and its input wire, and the leaves are two buffer levels
under a gate. The r08 column comes from ``make clock-report`` on r08's
final database. The entry buffer, added in r08 to take the port's wire off
the board's driver, is counted in the first stage. The leaves took three
levels under a gate of 256 flops spread over two channels, and 59 ps of
wire ahead of one leaf buffer of band 1 bank 2 is more than half of their
overrun. The flow now splits gates of more than 80 flops by location.

The skew limit leaves 900 - 25 - 80 = 795 ps of the core_clk period for
clock-to-output, logic and setup on a path from the earliest to the latest
sink. The flow balances each tree to a 45 ps window at SS, which leaves
35 ps of the 80 ps for routing. Insertion and skew are judged at TT and FF
against the same limits, which is conservative because both shrink with
the corner (r08's latest sink: 418.6 ps at SS, 340.1 ps at TT and 298.2 ps
at FF, ratios of 0.81 and 0.71).

The slew limit of 60 ps at TT is the kit's bar in the sign-off. r08's
worst clock pin had 81.1 ps at SS against 75.3 ps at TT, a ratio of 1.08,
so the limit is worth about 65 ps at SS when a tree is checked at the slow
corner only.

Port budgets
~~~~~~~~~~~~

Every port is registered at the block's edge, by the pixel input registers,
the DSI word registers and the interrupt registers, so the block's side of
a port path is a wire and at most a few gates. The constraints give most of
each period to the SoC. An input delay is the time spent outside the block,
an output delay is what the receiving logic needs, and both count from the
mean clock arrival at the block's registers. What is left after the setup
uncertainty is the block's share.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block (ns)
     - share of the period
     - block's share (ns)
   * - pixel_* inputs
     - pix_clk
     - 6.100
     - 45%
     - 13.468 - 6.100 - 0.400 = 6.968
   * - dsi_word_ready
     - dsi_clk
     - 4.000
     - 50%
     - 8.000 - 4.000 - 0.240 = 3.760
   * - dsi_word_* outputs
     - dsi_clk
     - 4.000
     - 50%
     - 8.000 - 4.000 - 0.240 = 3.760
   * - irq, irq_cause
     - core_clk
     - 0.405
     - 45%
     - 0.900 - 0.405 - 0.025 = 0.470
   * - every port in shift
     - scan_clk
     - 4.000
     - 40%
     - 10.000 - 4.000 - 0.300 = 5.700

The minimum input delays (0.150 ns on the pixel port, 0.100 ns on
dsi_word_ready) and the DSI host's hold of 0.100 ns set the hold side. The
integration notes (Port budgets) give the full set that the SoC works to.

Floorplan and RTL freeze
------------------------

The RTL is frozen at commit dea5ddf for release 1.5. It mends the dirty
judgement (a band is compared with the signatures stored when it completes,
and is sent whole while a burst of its row waits for its report), starts a
signature write-back only while its hold register still holds the reported
band, keeps the bands that complete during a core reset's flush wait, and
clears the egress write pointer a cycle before the flush request falls. These changes add
logic, so release 1.5 is a new layout built by make from rtl/, with te_both
in it. Release 1.4 brought te_both (configuration bit 36, commit 523f90d)
in metal on release 1.3's layout (see Release 1.4 below), because some
micro-OLED panels toggle their tearing-effect output once a frame instead of
pulsing it, so every edge of te_in has to count. Release 1.3's layout was built from the RTL of
commit 72e1db2, frozen at 6655ab5 with the TE polarity setting, and make
rebuilds it from that RTL. Release 1.2 carried the polarity as an ECO on
release 1.1's layout, and its sign-off stays open because the equiv check
left 33 CRC registers undecided (u_crc.data_term_q[31:0] and
u_formatter.check_term_q[9]) after a fresh synthesis mapped their XOR trees
differently. A later change needs a reason from a report, a review finding or
a failing test, and is recorded in runs/.

Size
~~~~

The statement of work expects about 50,000 cells. The function as
specified synthesises to about 35,000 (35,026 in r08), and no WINDOW_SLOTS
value from 2 to 8 reaches 50,000 (32,816 to 33,588 cells in r01, at the RTL
of commit 30a6eff). We plan for about 35,000 cells and add nothing to make
up the size. The cells limit of 70,000 is about twice the synthesised count
(2 x 35,026 = 70,052), which leaves room for the clock tree, hold cells and
repair buffers. r08 placed 40,688 cells in the final layout, 16% more than
synthesis.

Outline
~~~~~~~

The core is sized from the scan netlist. In r08's floorplan step its
standard cells took 6,069 um2, and we allow 15% more for the clock tree,
hold repair and resizing. The macros take 8 x 33.25 x 84 + 2 x 8.36 x 28 =
22,812 um2, and the end caps and taps about 159 um2. At 53% utilisation the
core needs::

   (22,812 + 1.15 x 6,069 + 159) / 0.53 = 29,950 / 0.53 = 56,510 um2

The die is 2:1 and the core lies 2.16 um inside it on every side, so a die
of height h has a core of (2h - 4.32) x (h - 4.32). That area gives
h = 171.3 um. The die height is kept on a 2.16 um grid (eight rows of
0.27 um, or 45 M4 tracks), so that the core edges fall on both the row and
the track grid, and the nearest step is 79 x 2.16 = 170.64 um. Rounding down
raises the planned utilisation from 53.0% to 53.4%.

.. list-table::
   :header-rows: 1

   * - die height (um)
     - die (um)
     - die area (um2)
     - core (um)
     - core area (um2)
     - planned utilisation
   * - 168.48 (78 steps)
     - 336.96 x 168.48
     - 56,771
     - 332.64 x 164.16
     - 54,606
     - 54.8%
   * - 170.64 (79 steps), chosen
     - 341.28 x 170.64
     - 58,236
     - 336.96 x 166.32
     - 56,043
     - 53.4%
   * - 172.80 (80 steps)
     - 345.60 x 172.80
     - 59,720
     - 341.28 x 168.48
     - 57,499
     - 52.1%

The die-area goal of 57,000 to 58,800 um2 admits only the chosen step. The
core holds 616 rows.

Release 1.5's netlist is larger (37,216 cells after synthesis in r28), and the same
sum reaches 80 steps. The flow therefore fixes the die at 170.64 um
(BRG_DIE_HEIGHT in flow/config.mk), which keeps the outline, the pin offsets
and the die-area goal, and the floorplan step reports a planned utilisation
of 53.9% there.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

The eight 256x256 macros stand along the south edge, 84 um high, as four
facing pairs. In each pair the west macro is mirrored so that its pins face
east, the two pin edges face each other across a channel, and the pairs
stand back to back. The four channels share what the macros leave of the
core width::

   (336.96 - 8 x 33.25) / 4 = 17.74 um

Macro x positions are kept on a 0.432 um grid (sites and M3 and M5 tracks),
so the channel is narrowed by one grid step until the east macro fits. r08's
floorplan step reported channels of 17.308 um and 0.014 um left at the east
end. A channel holds the registers of the two macros that face it (523 per
macro in brg_band_ram: 256 write data, 256 read data, 8 address and 3
control bits), 1,046 SDFHx1 of 0.365 um2 each, or 381 um2. Inside the
1.08 um halo on each side, the channel has (17.308 - 2.16) x 84 = 1,272 um2,
so the registers fill 30% of it and leave the rest for their buffers and
hold cells.

The two register files of the ingress FIFO stand at the west end of the
logic strip above the macro row, with their pins towards the pixel port.

Hold cells and threshold voltages
---------------------------------

The specification allows hold buffers and delay cells up to 10% of the
standard-cell area. With the planned cell area of 1.15 x 6,069 = 6,979 um2
that is 698 um2, which fits inside the 15% growth allowance (910 um2) and
leaves 212 um2 for the clock tree and resizing, so hold repair up to the
limit does not move the utilisation. The scan chains hold the largest
group of short paths, because each SI input follows the previous flop's
output with no logic between (r03 put 6,533 of its 8,197 hold cells there,
before the chains were ordered by clock gate). If each of the 10,066 scan
inputs took one HB1xp67 (0.216 x 0.27 = 0.058 um2), that would be 587 um2,
or 8.4%, still inside the limit. At r08's average delay cell (293 um2 over
2,873 cells, 0.102 um2) the limit is about 6,800 cells. r08 ended at 4.30%,
2.71% of it on the band buses.

SLVT cells are allowed up to 32% of the cells. Synthesis maps to LVT
first, and SLVT comes in only for the clock buffers and muxes and for
timing repair on core_clk paths. Against r08's 40,523 standard cells, 32%
is 12,967 cells, and r08 used 3,627 (8.95%). We take the 32% from the
specification as it stands and have not derived it from leakage.

Spare cells
-----------

From release 1.3 the layout carries spare cell groups, so that a late fix
can be made by changing metal and vias only, with the base layers of the
final layout kept. A group is a small cluster of standard-Vt cells with
every input tied low through two tie cells of its own and every output
left open. The mix follows the fixes that a metal-only change makes in this
design:

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - used for
   * - INVx1
     - 3
     - polarity fixes (release 1.2's TE polarity was one), and with NAND2
       or NOR2 an AND or an OR
   * - NAND2x1, NOR2x1
     - 2 each
     - gating a strobe or an enable, decoding a new configuration bit
   * - AOI22x1, OAI22x1
     - 1 each
     - a two-way select in front of a register, with an inverter
   * - XOR2x1, XNOR2x1
     - 2 each
     - CRC and checksum terms, and a polarity selected by a register
   * - BUFx2
     - 1
     - a repeater on a reconnected long net, or a hold fix
   * - SDFHx1
     - 1
     - a new register bit, the same scan flop as the design's own
   * - TIELOx1
     - 2
     - the ties, 16 inputs on each

That is 15 spare cells and two ties, 17 cells in all, about 7.2 um of row in
two rows of 0.27 um. The flop's clock, data, scan-in and scan-enable pins are
tied low like the rest, so it is on no scan chain and no clock tree. A change
that uses it connects its clock pin to the nearest leaf net of the register
tree.

We plan 40 groups, or 680 cells. Against the 42,710 cells of release 1.1's
final layout (r15) that is 1.6%, inside the usual 1 to 2%, and release 1.3's
final layout (r23) has 44,014 cells with the spares, of which they are 1.5%. Ten groups stand
beside the pin edges of the ten macros, because the channel registers there
take most late fixes to the SRAM interfaces. The other 30 are shared over
the units in proportion to the cells around each unit's registers after
global placement, one group at least for every unit (the status and
interrupt registers take only about 30 cells, for example, but get their
group). Each group must lie within 10 um of a register of its unit, or
within 10 um of its anchor beside the macro's pin edge, which keeps a
reconnection to a few micrometres of M2 and M3.

Spares are placed by the flow stage flow/spares.tcl right after global
placement, on sites that it finds clear of the macro halos, the tap cells
and other fixed cells. They are FIRM, and the logic cells, ties and tie
nets are dont_touch, so no repair, resizing or buffering step can change
them. The flop is left free of dont_touch, since a dont_touch flop stops
the clock tree builder. The names begin with ``spare_`` (group, kind and
index, for example ``spare_crc0_xor2_1``), and the tie nets are
``spare_GROUP_low_N``.

Release 1.4: a metal-only change
--------------------------------

Release 1.5's layout is built from rtl/ and holds te_both in its own
logic, so the stage below is no longer part of the build. Its files stay in
the tree (flow/eco2.mk, flow/eco2*.tcl, eco/eco2/, scripts/base_*.sh,
scripts/eco2_* and signoff/brg_eco2.toml), and ``make signoff`` at commit
3fbed66 runs it.

Release 1.4 adds te_both with eleven spare cells of release 1.3's layout and
changes metal and vias only. Its base is release 1.3's final layout, rebuilt
by make from committed files. The base stages and their scripts are those of
commit 72e1db2 and stay unchanged, and the base's RTL is a copy of rtl/ with
the reverse patch eco/eco2/release-1.3.patch applied under build/base/. A
digest list of release 1.3's files guards the copy, so no second RTL tree is
kept beside rtl/. The synthesis of that copy matches release 1.3's netlist
apart from the source paths in its attributes, and the run record compares
the rebuilt layout with r23's.

The logical patch, eco/eco2/te_both.patch, is written against release 1.3's
synthesis netlist. It names the spares it uses, the tie pins it cuts, the
live pins it moves and the function of each new net. We take the register
and the decode from group ingress1, whose flop lies 4.5 um from
u_status.te_polarity_q, and the edge logic from group status0, beside
irq_cause[0].

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - group
   * - te_write of an accepted word, and its complement
     - NOR2, INV
     - ingress1
   * - the register's next state, cleared by the core reset
     - AOI22, NAND2, INV
     - ingress1
   * - u_status.te_both_q
     - SDFHx1, on te_polarity_q's clock leaf, stitched into scan chain 7
     - ingress1
   * - constant 1 on the reserved check's bit 36 input (active low)
     - INV, input left on its tie
     - ingress1
   * - an edge of either direction with te_both, ORed into the set term
       of irq_cause[0]
     - XOR2, two NOR2, INV
     - status0

The reserved check takes the inverted capture bits, so bit 36 leaves it
through a constant 1, which the spare inverter makes from its tied input.
The set term of irq_cause[0] becomes the old term ORed with te_both and an
edge. With te_both at 0 this is the old term, and with te_both at 1 it is
every edge, because the rising or falling edge that the old term takes is
one of them. The core reset still clears the bit through the existing AND2.

flow/eco2.tcl applies the patch to release 1.3's final database. A spare
input is tapped from the nearest buffered copy of its synthesis net whose
wires stay at or below M5. The register goes in front of the flop nearest
it on a shortest chain, preferring one on its own clock net, so the eight
chains stay within one flop of each other (1,259 or 1,258 flops). No cell
is added, removed, moved or resized, fill included.

Only M1 to M5 and the vias between them may change, so nine masks (M1, V1,
M2, V2, M3, V3, M4, V4, M5) are new, and V0 and V5 to M9 are kept. M1 takes
only the landings of new V1 vias on the cells' pins, since every new
connection reaches a pin through V1 (the first trial on r23's database,
r24t, showed 27 such landings where the plan had kept M1). A net that gains a
pin is routed again on M2 to M5 with every other wire kept. A net that only
loses a pin keeps its wires less the stub to that pin, which lets net4958
(a buffered copy of capture bit 36 with an M6 segment) lose the reserved
check's input without a new route. Nets whose M1, V1 or M2 wires come within
spacing of a used spare's pins are routed again too. The router writes
back some kept clock nets with a non-default rule without their TAPER
segments (19 in r24t), so their wires are saved before it runs and put
back afterwards. The edit finds 30 nets
to route and one stub on release 1.3's database, so the nets_rerouted goal
is 40, which leaves room for the stub and a few more nets that a rebuilt
base may bring. Hold and slew on the new paths must be met by the spares
and their wires alone.

The sign-off configuration signoff/brg_eco2.toml compares two things. equiv
compares the layout with release 1.3's synthesis netlist with the same patch
applied by eco/eco2/synth_patch.py (make eco2-synth), which holds the same
gates, so every point can be decided. rtl compares the layout with the
release 1.4 RTL, and the CRC points it cannot prove rest on its random runs,
as in release 1.3. The [frozen] table starts from release 1.3's final
database and keeps base_layers, pins, pin_order and outline, with the kept
layers named. Its goals allow no added, removed, moved or resized cell.

Power grid and IR drop
----------------------

The specification allows a static drop of 3% per rail inside the block,
which is 21 mV of the 0.70 V supply, from the block's M9 pins to any cell.
The SoC grid's own drop to those pins comes on top. r08 drew 69.4 mW on the
workload, about 99 mA at 0.70 V, and the grid feeds it over 16 M9 straps
per rail, about 6.2 mA a strap. The macros' part of that current rests on
their stated powers (4 mW for each 256x256 and 1 mW for each 64x64 macro),
because their views carry none of their own. r08 measured 15.5 mV (2.21%),
5.5 mV inside the budget. In r05 the macro grid's 1 um halo left the first
row above the macro row without via stacks to its ground rail, and VSS
dropped 6.21%. The halo is 0.5 um since r08.
