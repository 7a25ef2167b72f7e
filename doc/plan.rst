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

Floorplan and RTL freeze
------------------------

The RTL is frozen at commit 56a5ee8. A later change needs a reason from a
report, a review finding or a failing test, and is recorded in runs/.

The core is sized from the scan netlist of that RTL. Its standard cells take
6,069 um2, and we allow 15% for the clock tree, hold repair and resizing.
The macros take 22,812 um2 (eight fakeram7_256x256 of 33.25 x 84 um and two
fakeregfile_64x64 of 8.36 x 28 um), and the end caps and taps about 159 um2. At
53% utilisation this gives the following outline.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 341.28 x 170.64 um (2:1), 58,236 um2
   * - core
     - 336.96 x 166.32 um, 2.16 um inside the die, 56,043 um2
   * - planned utilisation
     - 53.4% ((22,812 + 1.15 x 6,069 + 159) / 56,043)
   * - macro row
     - along the south edge, 84 um high, with four 17.3 um channels for the
       pins of the back-to-back pairs
