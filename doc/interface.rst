Daydream-BRG interface
======================

Daydream-BRG takes a 1080p120 video stream on its pixel port, keeps the
previous frame's signature of every tile of 128 pixels by 4 lines, and writes
only the changed tiles of each frame to a command-mode panel over its DSI word
port. This document gives what is seen at the ports, fully enough to verify
from. The level is ``brg``, flat, with one top module of the same name.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
     - in and after reset
   * - pix_clk
     - in
     - 1
     -
     - west
     - pixel clock, 74.25 MHz, asynchronous to the others
     - must run while any reset is asserted
   * - pix_rst_n
     - in
     - 1
     - async
     - west
     - pixel-side reset, active low
     -
   * - pixel_valid
     - in
     - 1
     - pix_clk
     - west
     - a word is present; it can never be held off
     - ignored while the pixel side or the ingress FIFO is in reset
   * - pixel_data
     - in
     - 96
     - pix_clk
     - west
     - four pixels, or a configuration word
     - as pixel_valid
   * - pixel_sof
     - in
     - 1
     - pix_clk
     - west
     - first word of a frame (line 0, word 0)
     - as pixel_valid
   * - pixel_eol
     - in
     - 1
     - pix_clk
     - west
     - last word of a line
     - as pixel_valid
   * - pixel_cfg
     - in
     - 1
     - pix_clk
     - west
     - the word is a configuration word
     - as pixel_valid
   * - dsi_clk
     - in
     - 1
     -
     - east
     - DSI host word clock, 125 MHz, asynchronous to the others
     - must run while any reset is asserted
   * - dsi_rst_n
     - in
     - 1
     - async
     - east
     - DSI-side reset, active low
     -
   * - dsi_word_data
     - out
     - 64
     - dsi_clk
     - east
     - eight link bytes, byte 0 in bits 7:0
     - 0 from the third dsi_clk edge after dsi_rst_n falls
   * - dsi_word_valid
     - out
     - 1
     - dsi_clk
     - east
     - a word is presented
     - 0 from the third dsi_clk edge after dsi_rst_n falls
   * - dsi_word_last
     - out
     - 1
     - dsi_clk
     - east
     - last word of a burst
     - 0 from the third dsi_clk edge after dsi_rst_n falls
   * - dsi_word_bytes
     - out
     - 3
     - dsi_clk
     - east
     - valid bytes of the last word, 0 meaning eight; 0 on other words
     - 0 from the third dsi_clk edge after dsi_rst_n falls
   * - dsi_word_ready
     - in
     - 1
     - dsi_clk
     - east
     - the host takes the word
     - ignored while dsi_word_valid is low, so also in DSI reset
   * - core_clk
     - in
     - 1
     -
     - north
     - core clock, 1.11 GHz (0.900 ns)
     - must run while any reset is asserted
   * - core_rst_n
     - in
     - 1
     - async
     - north
     - core reset, active low
     -
   * - irq
     - out
     - 1
     - core_clk
     - north
     - OR of the enabled causes
     - 0 from the third core_clk edge after core_rst_n falls
   * - irq_cause
     - out
     - 4
     - core_clk
     - north
     - sticky interrupt causes
     - 0000 from the third core_clk edge after core_rst_n falls
   * - te_in
     - in
     - 1
     - async
     - north
     - tearing-effect signal from the panel
     - a level held through a core reset raises no event
   * - scan_clk
     - in
     - 1
     -
     - north
     - scan clock, 100 MHz, replaces the three clocks when scan_mode is high
     - not used in functional mode
   * - scan_mode
     - in
     - 1
     - static
     - north
     - 1 selects scan_clk in every domain
     - held at 0 in functional use
   * - scan_en
     - in
     - 1
     - scan_clk
     - north
     - 1 shifts the chains; also enables every clock gate
     - held at 0 in functional use
   * - scan_in
     - in
     - 8
     - scan_clk
     - north
     - chain inputs (connected at scan insertion)
     - no effect while scan_en is 0
   * - scan_out
     - out
     - 8
     - scan_clk
     - north
     - chain outputs (tied low in the RTL, connected at scan insertion)
     - not defined outside scan shift, where each shows the inverted state of
       its chain's last flop

The reset values and edges are explained under Resets below.

Port timing
-----------

Every output comes straight from a register, and every input reaches a
register through at most a few gates. The input and output delays that the
block is built to, counted from each clock's mean arrival at the
block's registers, are given in the integration notes (Port budgets), with
the driver and load assumed at each port.

Pixel port
----------

A word is taken on each rising edge of pix_clk with pixel_valid high. There is
no ready signal, so the bridge takes every word that the stream sends once its
pixel side is out of reset. The ingress FIFO holds 64 words and the core
reads at most one of them every second core_clk cycle, so it keeps up with a
word on every pix_clk edge only while the core_clk period is below half the
pix_clk period. A word that arrives with the FIFO full is lost
(irq_cause[3], Interrupts). Each lost word reaches the core as a change of
level, so while the core_clk period is longer than pix_clk's, or core_clk is
stopped, two lost words can cancel, and irq_cause[3] can stay clear after an
even number of them.

A pixel word carries four pixels in link order. Byte j of the word, in
pixel_data[8j+7:8j], is byte j of the twelve that the word adds to the line,
so pixel 0 (the leftmost) is bytes 0 to 2 as R, G, B, and pixel 3 is bytes 9 to
11. A line of width W pixels is W/4 words and 3W bytes.

pixel_sof marks word 0 of line 0 of a frame. pixel_eol marks the last word of
each line. pixel_sof and pixel_eol are ignored on configuration words.

* A pixel word with pixel_sof starts a new frame. A frame that was still in
  progress is abandoned: its band in progress is never sent, and no band
  state changes because of it.
* Lines are counted from pixel_eol. Words past W/4 in a line are ignored. A
  line that ends early leaves the rest of its band-buffer words as they were
  and out of the tile signature, so a tile that gets no word in a band has the
  signature of no bytes. The word that holds the last received bytes is
  written with zeros after them, and it is part of the signature.
* After the last line of the configured height the frame is complete, and
  pixel words are ignored until the next pixel_sof. Pixel words before the
  first pixel_sof after reset are ignored too.

Configuration word
~~~~~~~~~~~~~~~~~~

A word with pixel_valid and pixel_cfg both high is a configuration word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - width
     - active width in pixels
   * - 23:12
     - height
     - active height in lines
   * - 24
     - size_write
     - 1 loads width and height for the next frame start
   * - 28:25
     - irq_enable
     - enable mask for irq_cause, loaded when enable_write is 1
   * - 29
     - enable_write
     - 1 loads irq_enable
   * - 33:30
     - irq_clear
     - 1 clears that bit of irq_cause
   * - 34
     - te_polarity
     - TE edge that sets irq_cause[0], 0 rising and 1 falling, loaded when
       te_write is 1
   * - 35
     - te_write
     - 1 loads te_polarity and te_both
   * - 36
     - te_both
     - 1 makes every TE edge set irq_cause[0], whatever te_polarity holds,
       loaded when te_write is 1 (from release 1.4)
   * - 95:37
     - reserved
     - must be 0

The TE polarity field (bits 34 and 35) is part of the block from release 1.2
on, and te_both (bit 36) from release 1.4. Release 1.1 rejects a word with
any of bits 34 to 36 set as reserved, and releases 1.2 and 1.3 reject one
with bit 36 set.

Legal sizes are widths that are multiples of 4 pixels from 32 to 1920, and
heights that are multiples of 4 lines from 4 to 1080.

A configuration word is rejected when a reserved bit is set, when size_write is
1 with an illegal width or height, or when it arrives while a frame is in
progress (after a pixel_sof and before the frame's last line is complete). A
rejected word changes nothing, and raises irq_cause[2].

An accepted word with size_write takes effect at the next pixel_sof. Several
size writes in one blanking interval leave the last one. At that frame start
the configuration number advances and every band becomes invalid, even when
the size is unchanged, so the next frame is sent whole.

Registers
~~~~~~~~~

The block has no register bus. Its settings are written only by
configuration words, each field at a fixed bit position of the word, and
its only readable state is irq_cause and irq on their ports. Only core_rst_n
resets these registers.

.. list-table::
   :header-rows: 1

   * - register
     - bits of the configuration word
     - access
     - reset value
     - behaviour
   * - width
     - 11:0
     - write, with size_write = 1
     - 1920
     - held as the pending size, and used from the next pixel_sof
   * - height
     - 23:12
     - write, with size_write = 1
     - 1080
     - as width
   * - pending size
     - 24 (size_write)
     - write
     - none pending
     - set by an accepted size write, cleared at the next pixel_sof when it
       takes effect, and by a core reset
   * - irq_enable[3:0]
     - 28:25
     - write, with enable_write (bit 29) = 1
     - 0000
     - bit i enables irq_cause[i] onto irq
   * - TE polarity (u_status.te_polarity_q)
     - 34 (te_polarity)
     - write, with te_write (bit 35) = 1
     - 0
     - selects the TE edge for irq_cause[0], see Interrupts
   * - TE both edges (u_status.te_both_q)
     - 36 (te_both)
     - write, with te_write (bit 35) = 1
     - 0
     - 1 takes both TE edges for irq_cause[0], see Interrupts
   * - irq_cause[3:0]
     - 33:30 (irq_clear)
     - read on the irq_cause port, write 1 to clear
     - 0000
     - sticky, see Interrupts
   * - irq
     -
     - read on the irq port
     - 0
     - OR of the enabled causes, see Interrupts
   * - configuration number
     -
     - internal, 4 bits
     - 0
     - advances by one at each pixel_sof that applies a pending size, and
       wraps after 15

For example, a word with bit 24 set, width 1280 and height 720 (bits 11:0 =
0x500, bits 23:12 = 0x2D0) and every other bit 0 is accepted in vertical
blanking and takes effect at the next pixel_sof. A word with only bits 29
and 25 set makes irq_enable 0001, which enables the TE interrupt alone, and
clears nothing. A word with only bits 35 and 34 set makes the TE interrupt
follow falling edges of te_in, and one with bits 36 and 35 set makes it
follow both edges, for a panel that toggles te_in once a frame. Fields of a
rejected word change nothing, irq_enable keeps its value when enable_write
is 0, and the TE polarity and te_both keep their values when te_write is 0,
whatever bits 34 and 36 hold. A word with bit 36 set and bit 35 clear is
accepted and changes neither.

After a core reset the size is 1920 x 1080, irq_enable is 0000, irq_cause is
0000, the TE polarity and te_both are 0, no size is pending, and every band
is invalid.

Tiles, bands and signatures
---------------------------

A band is four lines, starting at line 4b for band b (0 to 269). The band
buffer holds a line as 256-bit words of 32 bytes: word w of a line holds line
bytes 32w to 32w+31, byte k in bits 8k+7:8k. A line of width W fills
ceil(3W/32) words; bytes past 3W in its last word are zero.

A tile is 128 pixels by the four lines of a band. Tile column c covers pixels
128c to 128c+127, which is band words 12c to 12c+11 of each line, so a line
of 1920 pixels has 15 tile columns. A width that is not a multiple of 128
leaves a narrower last column. The number of columns is ncols = ceil(W/128).
Tile index t = 15b + c, whatever the width.

Each tile's signature is a CRC-32 (polynomial 0x04C11DB7, reflected, initial
value 0xFFFFFFFF, final complement) of the band words written into it in this
band, in write order: line 0's words of the tile, then line 1, 2 and 3, each
word's bytes 0 to 31. A change that leaves a tile's CRC-32 unchanged leaves the
tile clean.

Each band has a valid bit. A band completes when its last word (word W/4 of
its fourth line) is written, whether or not pixel_eol has come, and it is
judged at that moment. Each of its tile columns is dirty if the band is
invalid, or its new signature differs from the one stored for the same tile.
The stored signatures are those of the last done report of the band's row
that was accepted before the band completed. A report stores them from the
cycle it arrives, even while its write-back into the signature RAM is still
running. A band whose row still has a burst waiting for its done report, in
either buffer, is judged invalid and sent whole, because that burst may still
change the panel.

For example, with one band to a frame, row 0 takes buffer 0 and buffer 1 in
turn. If frame 3's burst ends while frame 4 is being written, frame 4 is
compared with frame 3's signatures. If the host holds frame 3's burst until
frame 4 has completed, frame 4 is sent whole.

Windows
-------

A band's dirty columns are sent as at most WINDOW_SLOTS windows (a parameter
of the top, 4 as delivered, legal 2 to 8). A run is a maximal group of adjacent
dirty columns, and a gap is the clean columns between two runs. While there
are more runs than WINDOW_SLOTS, the two runs with the smallest gap between
them are merged into one run, together with the clean columns between them.
Among equal gaps the leftmost is merged first. Each remaining run is a window.

For example, with four slots and dirty columns 0, 2, 4, 6 and 8 (five runs,
four gaps of one column each), columns 0 to 2 become one window, and the
windows are 0-2, 4, 6 and 8.

A window over columns c0 to c1 of band b covers pixels x0 = 128 c0 to
x1 = min(128 (c1+1), W) - 1 and lines y0 = 4b to y1 = 4b + 3. A band with no
dirty column sends nothing.

DSI packets and bursts
----------------------

Each window is sent as three DSI long packets on virtual channel 0, in this
order:

.. list-table::
   :header-rows: 1

   * - packet
     - data type
     - payload
     - bytes in all
   * - CASET
     - 0x39
     - 0x2A, x0[15:8], x0[7:0], x1[15:8], x1[7:0]
     - 11
   * - PASET
     - 0x39
     - 0x2B, y0[15:8], y0[7:0], y1[15:8], y1[7:0]
     - 11
   * - memory write
     - 0x39
     - 0x2C, then the window's pixel bytes, line y0 first
     - 7 + 12 (x1 - x0 + 1)

A long packet is a four-byte header, the payload and a two-byte checksum. The
header is the data identifier (0x39), the word count (the payload length,
least significant byte first) and the ECC byte. Each line of the memory write
contributes bytes 3 x0 to 3 x1 + 2 of that line.

The ECC byte is the DSI header ECC over the 24 bits D[23:0] = {word count
high byte, word count low byte, data identifier}, with bits 7:6 zero::

   P0 = D0^D1^D2^D4^D5^D7^D10^D11^D13^D16^D20^D21^D22^D23
   P1 = D0^D1^D3^D4^D6^D8^D10^D12^D14^D17^D20^D21^D22^D23
   P2 = D0^D2^D3^D5^D6^D9^D11^D12^D15^D18^D20^D21^D22
   P3 = D1^D2^D3^D7^D8^D9^D13^D14^D15^D19^D20^D21^D23
   P4 = D4^D5^D6^D7^D8^D9^D16^D17^D18^D19^D20^D22^D23
   P5 = D10^D11^D12^D13^D14^D15^D16^D17^D18^D19^D21^D22^D23

The checksum is the CRC-16 with polynomial x^16 + x^12 + x^5 + 1, taken least
significant bit first (0x8408 reflected), initial value 0xFFFF and no final
complement, over the payload bytes, the command byte included. It is sent
least significant byte first.

All packets of one band form one burst. The burst starts at byte 0 of a word,
its packets follow each other with no gap, and its last word has
dsi_word_last high with dsi_word_bytes giving the count of valid bytes (1 to
7, or 0 for eight). Bytes past the count in the last word are zero. Bursts go
out in band order. A fully dirty band at 1920 pixels is 23,069 bytes, so its
burst is 2,884 words and its last word holds 5 bytes.

DSI word port
-------------

A word transfers on a rising edge of dsi_clk with dsi_word_valid and
dsi_word_ready both high. While dsi_word_valid is high, the word and its flags
hold until they transfer. Within a burst, while dsi_word_ready is high, a word
is presented on every cycle, so a burst moves at the full link rate of 64 bits
per dsi_clk. Between bursts dsi_word_valid may be low for any number of cycles.

A burst is reported done to the core when its last word transfers. Only then
are the band's new signatures stored and the band marked valid.

Band buffer and drops
---------------------

Bands are written alternately into two buffers, in stream order: each band
that completes moves the next band to the other buffer, so the buffer does not
follow the band's row, and a band abandoned by a new pixel_sof or a reset
leaves its buffer to the next band. After a core reset the first band goes to
buffer 0. The pixel stream cannot be
held, so when the first word of a band is written into a buffer whose previous
band still has a window not fully passed to the egress FIFO, that previous
band is dropped:

* its windows not yet started are discarded;
* a packet already started is completed, from the buffer as it then stands;
* the burst then ends with dsi_word_last on the word that holds its last byte;
* the band is marked invalid, so it is sent whole in the next frame;
* irq_cause[1] is set.

Without backpressure the formatter drains a fully dirty band in 78% of a band
time, so drops happen only when the host holds dsi_word_ready low for a long
time.

A band's new signatures wait in one hold register per buffer until its burst is
reported done. If the next band in the same buffer completes first, the waiting
band is marked invalid instead, and its report, when it comes, changes nothing:
a report only ever stores the band whose burst it ends. When that next band is
of the same row, it is judged invalid as well (Tiles, bands and signatures),
so it is sent whole. A done report is discarded, and the band marked invalid,
when a pixel_sof has applied a size since the band was written.

Only the first write of a later band into its buffer drops a band, so bands
that complete while the core waits for a core reset's flush acknowledge are
kept until it comes or this rule drops them.

Latency
-------

With dsi_word_ready high and the egress FIFO not full, the egress FIFO write of
the first payload word of a band's first window comes at most 20 core_clk
cycles after the band-buffer write of the band's last word. The first payload
word is the egress word that holds the first pixel byte of the first memory
write packet; with CASET, PASET, a four-byte header and the command byte ahead
of it, that is the burst's fourth word.

The two crossings around that bound are short. A pixel word taken at a
pix_clk edge is written into the band buffer at most 1 pix_clk cycle plus 9
core_clk cycles later. A word written into the egress FIFO is presented on an
idle DSI word port at most 1 core_clk cycle plus 3 dsi_clk cycles later. Both
figures are those of the RTL at the rated clocks. On the layout the wire into
each synchroniser takes up to 900 ps more, which can add one cycle of the
receiving clock.

Interrupts
----------

.. list-table::
   :header-rows: 1

   * - irq_cause bit
     - event
   * - 0
     - edge of the synchronised te_in: with te_both at 0, rising with TE
       polarity 0 and falling with 1; with te_both at 1, either edge
   * - 1
     - a band was dropped
   * - 2
     - a configuration word was rejected
   * - 3
     - the ingress FIFO was full when a word arrived (the word is lost)

Each bit is sticky, and is cleared only by a configuration word with that bit
of irq_clear set. An event in the same cycle as its clear leaves the bit set.
irq is the OR of the bits of irq_cause that irq_enable enables, registered,
so it follows irq_cause and irq_enable one core_clk cycle later. Both are
outputs of core_clk registers.

In u_status, te_in passes a two-register synchroniser whose second stage is
te_core, and te_level_q holds te_core one core_clk cycle later. An edge is
detected in the cycle in which te_core and te_level_q differ. It is judged
with the TE polarity and te_both held in that cycle, and sets irq_cause[0]
at the edge that ends the cycle. With te_both at 1 every edge counts and the
polarity is not used. With te_both at 0, polarity 0 keeps the rising edge of
release 1.1 and polarity 1 takes the falling edge.

A configuration word is decoded in the core cycle in which the ingress
capture register holds it, called cycle D below. The TE polarity and te_both
are loaded at the edge that ends cycle D, the same edge that loads cfg_reject and
cfg_enable_write, so irq_enable written by the same word takes effect one
edge later than the polarity.

The TE edge detector starts from the synchronised level when the core reset
ends, because te_level_q follows te_core through reset. A te_in that is held
at either level through reset therefore raises no event. te_in pulses shorter
than two core_clk cycles may be missed.

Resets
------

Each reset input is asynchronous and active low, and is synchronised into its
own domain by two registers without an asynchronous reset, so assertion is
synchronised as well as release. A domain enters reset on the second rising
edge of its clock after its pin falls, its registers take their reset values
on the third, and it leaves reset on the second rising edge after the pin
rises. Each reset must be held low for at least 16 pix_clk, 240 core_clk and
27 dsi_clk cycles (216 ns at the rated clocks), with all three clocks
running, which covers the flush handshakes below. No port takes or presents a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
   * - pix_rst_n
     - Stops the pixel port taking words and flushes the ingress FIFO. The core
       abandons the frame in progress and waits for the next pixel_sof. The
       pixel port takes words again from the third rising edge of pix_clk
       after pix_rst_n rises; words at the first two are ignored. A word at
       the first rising edge of pix_clk after pix_rst_n falls is still taken
       and reaches the core.
   * - core_rst_n
     - Resets the core: configuration to its reset values, every band invalid,
       the window queue and the formatter emptied, both FIFOs flushed. The DSI
       side is not reset. If it is in the middle of a burst, it ends the burst
       with one filler word (all zero, dsi_word_last high, dsi_word_bytes 0),
       held until the host takes it, and only then acknowledges the flush. The
       core writes nothing to the egress FIFO until that acknowledge has
       reached it. Bands that complete in the meantime wait, and are sent
       after the acknowledge or dropped as in Band buffer and drops. The
       pixel port ignores words while the ingress FIFO is being flushed, and
       takes them again no later than the eighth rising edge of pix_clk after
       core_rst_n rises.
   * - dsi_rst_n
     - Resets the DSI side: dsi_word_valid is low from the third rising edge
       of dsi_clk after dsi_rst_n falls until new data is ready, and the
       egress FIFO is flushed. The core abandons the band that it is sending
       and every band queued behind it, and sends no band that completes
       with dirty tiles before the flush handshake has ended. Each of these
       is marked invalid, so it is sent whole in the next frame. A band that
       completes clean keeps its row valid. None of them sets irq_cause[1].
       Every band whose burst has not been reported done is marked invalid
       as well.

A two-clock FIFO is flushed as a whole when either of its sides is reset. The
side in reset sends a flush request to the other, and each side holds its
pointer at zero until the other has acknowledged, so no Gray pointer is seen
in mid-change.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - a band-buffer bank
     - a pixel write and a formatter read in the same cycle
     - the write goes first, the read a cycle later; only a drop lets them
       meet
   * - a signature RAM word
     - the write-back of band b and the fetch of band b+1's old signatures
       (a word can hold tiles of two bands)
     - one at a time; the write-back reads, merges and writes the word as one
       step, so it never writes back a stale copy, and a fetch sees the word
       either before or after it, both correct for band b+1
   * - a band's buffer
     - the first write of band N and an unsent window of band N-2
     - the write wins and band N-2 is dropped as above
   * - irq_cause bit
     - an event and its clear in the same cycle
     - the bit stays set
   * - a band's valid bit
     - a done report and a drop or DSI reset in the same cycle
     - the band ends invalid
   * - a band's valid bit and the signature RAM words of its tiles
     - the done report of band P, with its write-back, and the drop of
       band Q, the next band of P's buffer, finishing in either order, also
       when one word holds tiles of P and Q
     - every tile's stored signature is that of the pixels the panel holds,
       and every tile of Q is sent whole in the next frame
   * - a band's judgement
     - the completion of band Q and the done report of P, an earlier band of
       Q's row, in either buffer
     - a report accepted before Q completes has stored P, so Q is compared
       with P's signatures, also while P's write-back runs; while P's burst
       still waits for its report, Q is judged invalid and sent whole
   * - a band's burst
     - the start of its first packet and the drop of the band in the same
       cycle
     - the burst ends after that packet, and the band ends invalid
   * - irq_cause[0]
     - a write that changes the TE polarity, with te_in high or low
     - no event
   * - irq_cause[0]
     - a TE edge detected in cycle D of a polarity write, or in cycle D+1
     - an edge in cycle D is judged by the old polarity, one in cycle D+1 by
       the new
   * - the TE polarity
     - te_write with the value already held
     - nothing changes
   * - the TE polarity and irq_cause[0]
     - a core reset with te_in held low and the polarity at 1
     - the polarity is 0 after reset, and no event is seen when reset ends.
       The next rising edge of te_in sets irq_cause[0].
   * - irq_cause[0]
     - a write that sets te_both (release 1.4), with te_in high or low
     - no event
   * - irq_cause[0]
     - a TE edge detected in cycle D of a te_both write, or in cycle D+1
     - an edge in cycle D is judged by the old te_both and polarity, one in
       cycle D+1 by the new
   * - te_both
     - te_write in a rejected word (a reserved bit, an illegal size, or a
       frame in progress)
     - te_both and the polarity keep their values, and irq_cause[2] is set
   * - te_both
     - bit 36 set with te_write at 0
     - the word is accepted and te_both keeps its value
   * - te_both and irq_cause[0]
     - te_in toggling through a core reset with te_both at 1
     - no edge inside reset sets irq_cause[0], and te_both is 0 after
       reset, so from the first cycle out of reset only rising edges set it

The row for P and Q needs no timing of its own. Q can only be dropped after it
has completed, and a report of P that comes after Q's completion changes
nothing, whether it comes before or after Q's drop report, so P is sent whole
in the next frame too. A report of P that comes before Q's completion stores P,
unless its write-back is still running when Q completes, which abandons the
write-back and leaves P's row invalid. When Q is of P's row, Q has been
compared with P's signatures, and its own report later stores Q's. A
write-back only replaces the lanes of its own band's tiles in each word, so a word shared with another band keeps that
band's signatures. For example, with three bands to a frame, row 1 of one frame
and row 0 of the next take the same buffer, and signature word 1 holds tiles 8
to 14 of row 0 and tile 0 of row 1.

The TE rows follow from the detector. It fires only while te_core and
te_level_q differ, and the polarity only chooses which difference counts, so
a change of polarity cannot raise an event by itself. For example, after a
word that writes polarity 1, a falling edge detected in cycle D+1 sets
irq_cause[0], while one detected in cycle D does not. After a core reset with
te_in held low, a falling edge of te_in is not an event until polarity 1 is
written again. te_both works the same way. It only widens the set of
differences that count, so a write of te_both raises no event by itself,
and an edge in cycle D of that write is judged as before it.
