Daydream-BRG verification
=========================

The top-level testbench ``brg_tb`` (tb/brg_tb.sv) drives the pixel port with
frames, plays the DSI host on the word port and checks every burst that comes
out against the reference model (model/brg_model.py). Both were written from
the interface specification alone. The bench stands the design once as
``dut``, reads no internal signal and writes no file.

How a run works
---------------

A run is one case file, ``tests/cases/TEST.hex``, selected with
``+test=TEST``. The file is written by ``python3 model/gen_cases.py`` and is a
list of steps. A step holds the configuration words for the blanking before a
frame, the frame's size and line length, the seed of each tile, a few
single-byte changes, one scripted action (a reset, a ready hold, a TE edge or a
change to the shape of the lines) and the bursts that the model expects from
that frame. After the frame the bench usually waits until the DSI port has
been idle for 64 dsi_clk cycles, then compares the panel image and the
interrupt outputs.

Pixel content is computed the same way in the bench and the model, so the
case files carry no pixels. Each tile of 128 pixels by 4 lines has a 32-bit
seed, and pixel (x, y) of a tile with seed s is

.. code-block:: text

   h = s xor (x * 0x9E3779B1) xor (y * 0x85EBCA77)      (modulo 2^32)
   h = h xor (h << 13);  h = h xor (h >> 17);  h = h xor (h << 5)
   R = h[7:0],  G = h[15:8],  B = h[23:16]

A changed tile gets a new seed. A single-byte change is an XOR mask on one
channel of one pixel, which we use to change a tile in its first or last byte.

Lines normally carry W/4 words with pixel_eol on the last. Three actions change
that. Over-long lines carry extra words after word W/4 - 1, with pixel_eol on
the last one, filled from a hash of the line and word number and a per-step
seed, so that the extra words differ from frame to frame. Short lines end with
pixel_eol after a given number of words, in every line of one band or in the
lines of it that the step names, which may then also take fewer pix_clk. An
abandoned frame stops at a given line and word, and the next step starts a new
frame with pixel_sof, with no configuration word in between.

For each expected burst the case file gives the band, the byte count, the
CRC-32 of the burst bytes and the window list. Where a step leaves the state
of a band open (see Disturbances), the next frame lists every burst that the
band may bring, and the bench accepts any of them. The bench computes the
same CRC-32 over the valid bytes it receives and compares the bursts in order.

Checks at the DSI port
----------------------

The bench samples the port half a dsi_clk cycle before each rising edge and
drives dsi_word_ready at the same point.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - handshake
     - dsi_word_valid falls, or the data, last or byte count changes, while a
       word waits for ready
   * - full rate
     - a cycle inside a burst has dsi_word_ready high and no word, outside a
       core or DSI reset
   * - framing
     - dsi_word_bytes is not 0 on a word other than the last, or a byte past
       the count of the last word is not zero
   * - packets
     - a header is not 0x39 with the right ECC, a checksum is wrong, the
       packets are not CASET, PASET and memory write in turn, a window is not
       tile-aligned or lies outside the frame, or a burst ends inside a packet
   * - order
     - a burst is for another band than the next expectation, or differs from
       every expected alternative
   * - DSI reset
     - dsi_word_valid is high from the third rising edge of dsi_clk after
       dsi_rst_n falls until it rises
   * - drain
     - in the workload run, a fully dirty 1920-pixel band takes more than
       25,662 core_clk cycles from its first to its last word

The panel image is a byte array of 1080 lines by 1920 pixels. Every complete
memory-write packet (right ECC and checksum) is written into it at the
window's place, and a truncated packet is left out. At a checkpoint the bench
compares the image with the frame's content over the configured size.

Every step that waits also compares irq_cause and irq with the model. The irq
run additionally checks on every core_clk cycle that irq equals the OR of the
enabled causes of the cycle before, except for 400 ns after each
configuration word, where the enable mask may change.

Disturbances
------------

Actions that the bench triggers from the DSI stream are placed exactly, so
the model knows their outcome at band level:

* a ready hold from word K of band R's burst to a given pixel position;
* dsi_rst_n asserted together with ready low after word K of band R, so
  exactly K words are taken;
* core_rst_n asserted after word K of band R, with ready high or held low;
* pix_rst_n asserted at a given word of a given line;
* a held word released on a dsi_clk edge chosen against a drop (Meetings
  below), and a given number of held words let through.

A hold, cut or reset from word K of band R is armed when the frame reaches
R's first line, and only a burst that starts after that counts, so a burst of
the same row from the frame before cannot set it off.

Each reset is held for 216 ns and released on the next falling edge of
pix_clk. After core_rst_n rises the bench sends the next configuration word
on the eighth rising edge of pix_clk, and after pix_rst_n rises it sends
rejected configuration words on the first two edges and the next frame's
first word on the third. While core_rst_n or pix_rst_n is low (from the fourth
edge after the fall), the bench sends rejected configuration words, so a word
taken in reset shows as irq_cause[2].

A forced drop leaves the content of the dropped burst open, so that burst is
only parsed and written into the panel. A reset at a random time (reset_random
run) leaves the frame's stream open, and each band may end invalid, sent, or
untouched. The model then keeps every state that a band can be in, the frame
after lists the burst of each, and the panel image is compared after it.
The burst storm at the end of the drop run is loose in the same way, with no
reset. Its bursts are only parsed, and once the port has drained, the last
frame's bands are known exactly, because no later band of their buffers has
started.

Meetings
~~~~~~~~

Some orderings inside the core depend on the synchronisers of both FIFOs, so
the bench has to place them from the ports. Band P's burst is held at a word,
band Q (the next band of P's buffer) completes, and the first band word of the
band R after it drops Q. The drop shows as the rising edge of irq_cause[1],
which the step clears beforehand. The drop lands on the first core_clk edge
that comes a fixed latency or more after the pix_clk edge that takes R's first
word, so each trial bounds that latency from both sides. The bench fails if the bounds ever
cross. Once they are narrower than half a core_clk period, the bench delays
R's first word by up to 127 pix_clk cycles, so that the drop edge is certain
and a dsi_clk edge falls in the wanted core_clk cycle, and it releases the
held word on that edge. The offset is counted from the core_clk edge on which
irq_cause[1] rises to the first core_clk edge after the held word is taken.
Until the bounds are narrow, the bench picks the delay that splits them best
and counts whatever offset it gets.

There are two kinds of trial here, and the Coverage section adds three more
meetings. In a done meeting P's last word is held, so the
word taken is the one that ends P's burst and brings its done report. In a
start meeting P's tail of 13 words is held in the egress FIFO, so that Q's
burst waits for room, and the first word taken makes that room. Q's burst
then shows where it started. It is missing when it would have started after
the drop, ends after its CASET when it started in the cycle of the drop,
after its PASET one cycle earlier, and carries a memory write before that.
The bench moves its aim by that and fails if no start meeting ends after the
CASET.

``tb/meeting_probe.sv`` wraps the bench, reads the core's done and drop
reports by name and prints the offset between them for every drop report
within 12 core_clk cycles of a done report. Each time four bursts wait, it
also prints the list entry at the head and whether the head still reports.
It is built by hand and is not part of CI or of the sign-off bench::

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-MODDUP -Wno-ZERODLY -j 4 --top-module meeting_probe -o probe --Mdir build/bench/probe \
     $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
     tb/macros/*.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_{SEQ_RVT_TT_220101,INVBUF_RVT_TT_201020,AO_RVT_TT_201020}.v \
     tb/brg_tb.sv tb/meeting_probe.sv
   build/bench/probe/probe +test=drop +period_ns=0.9

The core takes a done report two core_clk cycles after the offset's edge, so
offsets -6 to 6 at the ports put P's done report 4 cycles before to 8 cycles
after Q's drop report inside the core. On the drop run the probe prints each
offset from -4 to 8 once, and 8 twice more, for the fifteen done meetings. It
finds four bursts waiting with a replaced head in entries 0, 1, 2 and 3 in the
four full-list rounds (steps 82, 88, 94 and 100), and once in the burst storm,
in entry 2 (step 39).

Each failure of the meeting checks has been seen. A scratch case with nine
done meetings, one start meeting and a first guess of +3 fails with
``meeting offsets never reached: -1 3 4 5 6``, ``no burst started in the cycle
of its drop`` and ``the meeting is built before its offset is known``. A
scratch copy of brg_window.v that loses a drop report when a done report is
taken in the same cycle fails the drop run at seeds 1 to 4, because row 0 is
not sent again after A, B, A.

Runs
----

Sizes are reduced wherever the full size adds nothing, and every run keeps the
real clock periods (core_clk from ``+period_ns``, pix_clk 13.468 ns, dsi_clk
8.000 ns), except the irq run in two of its last frames. There core_clk runs
at 10 ns while the frame's pixel words are sent, because the ingress FIFO
cannot fill at the rated clocks (Ingress FIFO overflow below). The clock
phases at start come from ``+seed``. In the sign-off bench at commit 04b3a8c
the twelve runs simulate 3,858 us together, of which the drop run takes 947 us
(319 us before its meeting steps, 573 us before its report steps and 783 us
before its report meetings), the resets run 216 us (163 us before its flush
steps) and the irq run 161 us (52 us before its TE polarity steps, 66 us
before its te_both steps and 92 us before its overflow steps).
The sign-off bench check counts the runs' own CPU time (rtl_simulation_s)
against a budget of 40 s, and that figure moves with the load of the machine
by more than the meeting steps add. At commit 1d2ee01 it was 37.4 s in the run
with coverage and mutants, and 41.1 s and 39.8 s in two bench-only runs, at
load averages between 15 and 27. Run just before the last of these, at the
same load, commit 1d92d58 (without the meeting steps) took 38.2 s, and it had
taken 36.4 s and 39.2 s in two earlier runs. So the meeting steps add about
1.6 s, and at a load average of 16 or more the bench is within a second or two
of its budget. The config, static and windows runs take 4.2 to 6.8 s each, and
the drop run 4.9 to 6.4 s. With the te_both steps the figure was 27.6 s at a
load average near 13 (TE both edges below), of which the irq run took 0.6 s.
The report and flush steps of release 1.5 add 263 us of simulated time. In
back-to-back sign-off runs on the release 1.5 RTL, at load averages between 3
and 11, the figure was 21.5 s and 23.2 s with them and 17.3 s and 22.9 s with
the case files before them. Run alone, the drop run took about 0.9 s more
and the resets run 0.15 s more. At commit e17fa86, before the overflow steps,
a bench-only run at a load average near 1 gave 39.1 s, with 0.72 s for the
irq run. At commit 04b3a8c the run with coverage and mutants, at a load
average near 11, gave 35.0 s, with 1.06 s for the irq run. A later bench-only
run of the same bench and case files, at a load average near 12, gave 42.5 s,
with 1.91 s for the irq run. The check notes a figure over 40 s, and does not
fail on it. The release run at commit 8ededbe, alone on the machine, gave
41.8 s.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - finding
   * - ``+test=workload``
     - Three fully changing 1920 x 8 frames at 550 pix_clk per line with two
       lines of vertical blanking and ready high. Prints
       ``FIGURE drain_cycles``.
     - R1, m1
   * - ``+test=static``
     - 256 x 8: a static frame sends nothing and leaves no burst open, then
       single-tile and single-byte changes (first and last byte of a tile).
       The last four frames have 5.4 us of blanking ahead of them, so the
       reads of each burst are the last accesses for several microseconds,
       and one of them has 200 idle pixel clocks in every line. Then ten
       32 x 8 frames change band 0 only, with lines of 36 to 45 pix_clk, so
       that in some of them band 1 starts its signature fetch while band 0's
       write-back is still running. Band 1 must stay clean. Last, 1412 x 4
       frames in which lines 0 to 2 end after eight words, so that tile
       column 11 (the narrow last one) gets words in line 3 only. Each of 32
       frames changes the column's last four bytes so that its signature
       differs from the frame before in exactly one bit, bit 0 first, and the
       column must be sent every time.
     - R1, R3
   * - ``+test=windows``
     - 1920 x 8 with ten dirty-column patterns: the example of the
       specification, equal and unequal gaps, eight runs, the last column,
       a merged window that ends at column 11, column 11 alone, and fifteen
       columns.
     - merge rule
   * - ``+test=widths``
     - Widths 1000, 1080, 1916 and 32, each sent whole and then with windows
       at the first and at the narrow last column, with a change in the last
       byte of the first and last line. Width 1916 also gets a window in the
       middle and one that ends at the last column. Then 40 x 8 frames with
       five and then one extra word in every line, which must change neither
       pixels nor signatures, and a frame abandoned by a new pixel_sof one
       word before the end of a line of band 1. Last, 256 x 8 frames in which
       every line of band 1 ends after tile column 0. Band 1's column 1 then
       has the signature of no bytes, is sent once, and must stay clean when
       only column 1 of band 0 changes.
     - R6
   * - ``+test=config``
     - Several size writes in one blanking, a rewrite of the same size, twelve
       rejected words, a rejected word that tries to change the enables and
       clears, a size write inside a frame, the smallest and largest width
       (the smallest written by a word with bit 36 set and te_write 0, which
       is accepted), and a burst held across the next frame start with a size write before
       it. Last come three 32 x 1080 frames with at most one idle pix_clk per
       line. The first is sent whole, the second changes five tiles in bands
       137 to 269 and leaves every other band clean, and the third is sent
       whole again after a rewrite of the same size. Together they set and
       clear the valid bit of every band.
     - m3
   * - ``+test=drop``
     - A drop inside window 0-2 of dirty columns 0, 2, 4, 6, 8 (clean column 1
       merged), a tile that goes A, B, A with B dropped, and a band whose
       burst is still in the egress FIFO when the next band of its buffer
       completes. Each is followed by a frame that must send the band whole.
       Then 32 x 4 frames, so that every band is row 0 and the buffers
       alternate frame by frame. A burst is held in the egress FIFO until the
       band two frames later has completed in its buffer, and the late report
       must not store that band. The same hold is then kept until the sixth
       frame, so that the two bands in between are dropped and the drop of the
       one in the held burst's buffer is reported first. In both cases a
       repeat of the last frame must send nothing. Last, a burst storm of
       twenty 32 x 8 frames with ready high 3 to 16% of the time, in which
       most bursts are dropped and some end after their CASET or PASET, so
       that up to four bursts wait for their done reports. After the port has
       drained, a repeat of the last frame must send nothing.

       Then the meeting steps (Meetings above) in 32 x 12 frames, in which P
       is row 1 of one frame and Q row 0 of the next, so that P and Q share
       signature word 1. R is row 2 and its frame ends after three words, so
       R never completes and only Q's drop report clears row 0. Fifteen done
       meetings reach every offset from -6 to 6 at the ports, and row 0 goes
       A, B, A, so the frame after each must send row 0 whole although its
       stored signature matches A. Two start meetings follow. Last come four
       rounds in 32 x 8 frames, where row 0 always takes one buffer, that
       leave four bursts waiting with the oldest already replaced in its
       buffer. The oldest burst's tail of 13 words fills the egress FIFO, the
       next row 0 is dropped by a start meeting, and the next row 1 stops
       after its first word and is dropped there, so both end after their
       CASET (checked byte for byte). The row 0 after them starts its burst
       as the fourth, four words are let through for it, and only then the
       rest. A repeat of the round's last frame must send nothing. A round
       brings five bursts, so the four rounds put the replaced burst at the
       head in each entry of the list.

       Last, a start meeting aimed one cycle later than the one that ends
       after the CASET, so that Q sends nothing, and four window meetings in
       384 x 12 frames, in which Q's own burst is held at the checksum of its
       first window and the drop meets the start of the second (Coverage
       below). They add 153 us, so the run now simulates 573 us.

       Last, three report steps in 512 x 4 and 512 x 8 frames, where a done
       report lands while the next band of its row is being written, or is
       still awaited when that band completes (Done reports and the judgement
       below). They add 210 us. Then the report meetings in 256 x 8 frames,
       where a done report lands within two cycles of the judgement of the
       next band of its row. They add 164 us.
     - R2, the meeting rows of the interface specification, the formatter's
       cut branches, the judgement rule of release 1.5
   * - ``+test=dsi_reset``
     - dsi_rst_n in each of the last 16 words of a band's burst, and at two
       earlier words, each followed by a static frame that must resend the
       band whole; a DSI reset with nothing in flight.
     - R4
   * - ``+test=resets``
     - core_rst_n in mid-payload with ready high and with ready low, and
       after each of words 3 to 10 of a burst (the burst must close with the
       filler word, and the next burst start with a header), pix_rst_n in
       mid-band with the next frame on the third edge, core_rst_n with nothing
       in flight, and the first configuration word on the eighth edge after
       core_rst_n. Last, a core reset in a burst of 256 x 16 frames whose
       filler is held while the next frame's first bands complete (Done
       reports and the judgement below).
     - R5, the flush wait of release 1.5
   * - ``+test=reset_random +seed=3``
     - Twelve resets at the minimum length at random times in traffic, each
       reset alone, in pairs and all three together, each followed by a frame
       that is checked exactly or against every possible band state.
     - m5
   * - ``+test=irq``
     - TE high through the first reset, then each cause alone (TE edge, drop,
       rejected word) and all together, clearing one at a time, enables one at
       a time, and TE high through a core reset in mid-run. Then the TE
       polarity steps (TE polarity below), the te_both steps (TE both
       edges below) and the overflow steps, in which two 512 x 4 frames
       lose pixel words to a full ingress FIFO (Ingress FIFO overflow below).
     - R7, R12, m4
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random sizes, tile changes, single-byte changes and dsi_word_ready
       patterns (50 to 90% high with occasional long low stretches), with
       random start phases of the three clocks.
     - R10

Readings of the specification
-----------------------------

Where the specification leaves a point open, the bench takes the reading below.

* A drop that comes between the packets of a window ends the burst after the
  packet in flight, so a dropped burst may end after a CASET or PASET. The bench
  accepts any dropped burst that ends on a packet boundary, and one that ends
  after its CASET, which names no band, stands for the band that the step
  expects to be dropped.
* After core_rst_n with ready held low, the word presented at the time is
  taken and the filler follows at once. The bench allows one word between the
  reset and the filler with ready low, and 24 with ready high.
* Words sent on the first three rising edges of pix_clk after a reset input
  falls may still be taken, because the reset is synchronised in two stages.
  The bench sends nothing there.
* The ingress FIFO is taken to be flushed for as long as core_rst_n is low,
  so words sent from the fourth edge after the fall until the rise must never
  reach the core.
* Configuration words are sent in horizontal or vertical blanking only, never
  between the pixel words of a line.
* The ingress FIFO cannot fill with the clocks at their stated periods. The
  irq run's overflow steps fill it by running core_clk at 10 ns, outside its
  rating, and take the outcome from the specification's rules as if the lost
  words had never been sent. A lost pixel_eol then leaves the core a line
  behind, so the frame may still be in progress after its last word.
* te_in and core_rst_n each pass a two-register synchroniser on core_clk, so
  a te_in edge made together with the rise of core_rst_n is detected in the
  first cycle out of reset, where it is judged with the reset values of the
  TE polarity and te_both.
* A drop shows on irq_cause[1] a fixed number of core_clk edges after the
  pix_clk edge that brings the band's first words, and a done report reaches
  the core a fixed number of edges after the burst's last word is taken. The
  specification gives neither latency. The bench takes each to be constant
  within a run, and fails when its bounds on the first contradict each other.

Not checked
-----------

The bench does not check an event and its clear in the same core_clk cycle,
TE pulses shorter than two core_clk cycles, frames taller than 12 lines at
widths above 32 pixels, WINDOW_SLOTS other than 4, or scan. Apart from the
one-bit differences of tile column 11 in the static run, the bench does not aim
at signatures, so a weaker signature than the CRC-32 would pass.

The meeting steps place a done report against a drop only where the report's
band has already been replaced by the dropped one, because a band can only be
dropped after it has completed. A report that still stores its band never
comes within a few cycles of a drop (drop_pending_q under Mutants that
survive), and the bench does not aim at one. The meeting steps run at the
clock phases of the drop run, where each trial meets a different relation of
the three clocks. Runs of the drop case with ``+seed=2`` to ``+seed=8``
outside the sign-off bench also reached every offset and passed. Core and DSI
resets are not placed against a drop.

The overflow steps leave these points open:

* irq_cause[3] is sticky, so the ports show that a word was lost, not how
  many. A design that reports only the first lost word of a frame passes.
  Scratch runs with a probe of u_ingress counted every lost word reported
  (Ingress FIFO overflow below), but the probe is not part of any check.
* By reasoning, a core_clk period longer than pix_clk's, or a stopped
  core_clk, lets two flips of the overflow toggle pass between two samples
  and cancel, so an even number of lost words can go unreported. The bench
  runs only at 10 ns, where this cannot happen. A scratch run at 20 ns lost
  278 words in a frame and reported 148.
* Words are lost only in pixel words of a frame at one period and one width.
  A configuration word lost to a full FIFO, a loss around a core or pixel
  reset's flush, and a loss while irq_cause[3] is being cleared are not
  tried.
* The band of a slowed frame is loose, so its content and whether it is sent
  are not checked. Only the frame after it is compared exactly.
* The overflow steps are run at gate level only by the sign-off gatesim
  check, without cell delays. In the release run at commit 8ededbe on run
  r29's database it ran the irq run on the synthesis and final netlists,
  with registers started at all ones and at three random states, and all
  eight passed.

Mutants that survive
--------------------

The sign-off mutation check catches 28 of the 30 mutants drawn over all
modules and 19 of the 20 drawn in control logic, measured with ``signoff run
signoff/brg.toml --only lock,design,bench,coverage,mutants`` at commit
1d2ee01, as at commit 1d92d58, at commit 6655ab5 with the TE polarity in
rtl/, and with te_both in rtl/ (TE both edges below). Before the two cases below it caught 26 of 30. In the run at commit
0c4c2d7, under a load average near 28, the proof that the brg_egress.v mutant
of ``used[0]`` changes no output did not finish in its time, and that run
counted it as a survivor (27 of 30). The other runs proved it.

.. list-table::
   :header-rows: 1

   * - place
     - change
     - caught by
   * - brg_crc.v, crc_state
     - bit 11 of tile column 11 stuck at 1 on its way out
     - The static run's signature frames. In the frame that flips only that
       bit of the column's signature, the mutant sees no change, and the
       expected burst never comes.
   * - brg_window.v, list_live_q
     - burst_open inverted
     - The drop run's full-list rounds. With four bursts waiting, the tail
       entry is the head, and the mutant sets the head's live bit again
       although a later band of its buffer has completed. Its done report
       then writes back the next row 0, which waits in the same hold
       register, before that band's burst is sent. When the band's own
       report comes, the register is empty, so the row is cleared instead,
       and the repeat of the round's last frame sends row 0 again. The mutant
       changes one entry of the list, so the four rounds put the replaced
       burst at the head in each entry (``tb/meeting_probe.sv``). Scratch
       builds with the change in each single entry fail the drop run at
       steps 84 and 102 (entry 0), 90 (entries 1 and 2) and 102 (entry 3).
       The burst storm, whose only full list has its head in entry 2, also
       catches the entry 2 build (step 40). In the sign-off check the mutant
       fails the drop run at steps 40 and 90, so it is the entry 2 change.

We found no run that would catch the other three at an acceptable cost, for
the reasons below.

.. list-table::
   :header-rows: 1

   * - place
     - change
     - why no run catches it
   * - brg_window.v, drop_pending_q
     - the drop result is not held while a done report is taken
     - The result is lost only if a done report that reports a band is
       taken in the cycle after a drop, and no such report exists then. A
       band Q that starts in buffer b drops band P of the same buffer. The
       buffer changes only when a band completes, so the last band to
       complete before Q (call it L) is in the other buffer, and P completed
       just before L. Every older entry of the burst list lost its live bit
       when P or L completed. L's own burst cannot have started while the
       older P still waits, and P's entry is cleared by the drop itself. The
       head of the list is therefore dead in the cycle after every drop, and
       in scratch simulations of long burst storms none of 1,360 drops found
       a live entry then. The meeting steps take a done report in exactly
       that cycle (core offset -1), but its band has been replaced, so the
       mutant changes nothing there either. An
       abandoned band neither completes nor changes the buffer, so it opens
       no way to this state either, and we add no case. The check's proof
       does not settle the mutant in its time, since it would need this
       property of the list.
   * - brg_crc.v, update_q
     - the core reset does not clear it
     - One extra update lands on the last written column in the first cycle
       of a reset, and only if that cycle meets a band-buffer write. Every
       column restarts at its first word of the next band, and a column
       without words reads as the signature of no bytes, so the extra update
       cannot reach an output.
   * - brg_window.v, slot1_fill
     - slot 1 also loads when both slots are kept
     - A band is queued when its last word has been written. Its first word
       has already dropped any waiting band of its buffer, so both slots are
       never full when a third band arrives, and the change cannot be reached.

Coverage
--------

The sign-off coverage check counts the lines and branches of rtl/ that the
twelve runs execute. At commit 6655ab5 seven branches were never taken, which
left branch coverage at 97.98%, just under the release bar of 98%. Four of
them are the formatter's answers to a drop that comes after it has taken a
window but before it has sent the window's first packet. The drop run now aims
three more kinds of meeting trial at these cycles, built like the start
meeting (Meetings above).

A start meeting aimed one cycle later than the one that ends after the CASET
brings the drop a cycle before Q's room. Q's window has been taken and waits
in PREAMBLE0, so the formatter returns to IDLE without a packet. The model
expects no burst of Q, and the frame after must send Q whole. On this RTL the
CASET meeting lands at offset -5 and this trial at -4.

In a window meeting, Q is row 0 of a 384 x 12 frame whose dirty columns 0
and 2 give two windows of 1,565 bytes each. The bench holds Q's own burst after
word 181, where the formatter waits to send the first window's checksum, and
releases it against R's drop. The drop that lets the second window's CASET
through (11 bytes after the first window) fixes the offset, as in a start
meeting, and the bench fails if no window meeting finds it. Two more trials
put the drop one cycle earlier, in the cycle that takes the second window,
and two cycles earlier, in the cycle that sends the first window's checksum.
Each must land at its planned offset, and Q's burst must be the first window
alone, byte for byte. On this RTL the CASET lands at -16, and the two trials
run at -15 and -14.

At the ports these drops look like any earlier drop, so only the offsets and
the bytes are checked there. The coverage report shows the branches reached:

.. list-table::
   :header-rows: 1

   * - branch
     - trial
   * - brg_formatter.v, ``window_cut`` in PREAMBLE0
     - start meeting one cycle later, and window meeting one cycle earlier
   * - brg_formatter.v, the IDLE arm of ``started_q ? CLOSE : IDLE``
     - start meeting one cycle later
   * - brg_formatter.v, the CLOSE arm of ``started_q ? CLOSE : IDLE``
     - window meeting one cycle earlier
   * - brg_formatter.v, ``window_cut`` in NEXT
     - window meeting two cycles earlier

The three branches that were still not taken at commit 79fee79 are listed
below. The pixel_lost branch is taken from commit 04b3a8c on.

.. list-table::
   :header-rows: 1

   * - place
     - branch
     - why no run takes it
   * - brg_formatter.v, NEXT
     - neither a cut nor a window taken
     - The formatter stays in NEXT only if the egress closes for a DSI reset
       in the one cycle between a window's checksum and the hand-over of the
       next window. The ports show nothing that tells that cycle from its
       neighbours, and the outcome is that of any DSI reset during a burst,
       which the dsi_reset run checks, so we add no case.
   * - brg_ingress.v, ``pixel_lost``
     - a pixel word arrives with the ingress FIFO full
     - Not reachable with the clocks at their stated periods. The core side
       reads a word every other core_clk cycle (1.8 ns) against one pixel
       word per 13.468 ns, and it is closed only around a flush, while the
       pixel side is closed too or can write a few words at most, far below
       the 64 entries. The irq run's overflow steps reach it with core_clk at
       10 ns (Ingress FIFO overflow below). At commit 04b3a8c the coverage
       check reports lines at 100% (882 of 882) and branches at 99.44% (355
       of 357), and names only the two other rows of this table.
   * - brg_window.v, ``drop_band_q``
     - the band dropped is the one in slot 1
     - Not reachable. A band waits in slot 1 only behind a band of the other
       buffer, and the first band to start after it goes to that other
       buffer, so its first word removes the band in slot 0 (as a drop, or
       because that band finishes in the same cycle) before any band of the
       waiting band's own buffer can start.

The figures below come from ``signoff run signoff/brg.toml -j 3 --only
lock,design,bench,coverage,mutants``, at commit 6655ab5 (Results on the head's
RTL below) and at commit 79fee79 with these trials.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 6655ab5
     - commit 79fee79
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - drop run, simulated
     - 420 us
     - 573 us
   * - bench time (rtl_simulation_s)
     - 30.8 s
     - 32.5 s
   * - line coverage
     - 99.19% (857 of 864)
     - 99.77% (862 of 864)
   * - branch coverage
     - 97.98% (339 of 346)
     - 99.13% (343 of 346)
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20

The same three mutants survive (Mutants that survive above). The bench time
was taken at a load average near 13. The 153 us that the drop run gains cost
about 1.4 s at its speed of 109 us/s in a coverage run at commit e0982af,
whose bench is that of 6655ab5.

TE polarity
-----------

The TE polarity setting (configuration word bits 34 and 35) came with release
1.2 and is part of rtl/ from commit 6655ab5 on, so the bench runs its steps on
the head's RTL directly. The model decodes te_polarity and te_write and holds
the TE polarity, which a core reset clears. Each TE edge is judged by the polarity held in the cycle in which it
is detected. The self-test adds the rules of the polarity register: bit 34
alone, te_write in words rejected for a reserved bit, a size or a frame in
progress, and the reset value.

The reserved field starts at bit 37 since release 1.4 (TE both edges below),
so the config run's reserved examples are bits 37, 38 and 95. The size write
with a reserved bit sets bit 37, and the word that tries to change the
enables and clears sets bit 38. The irq run keeps its steps 0 to 22 and adds
34 polarity steps, which start from polarity 0, te_in high and every cause
enabled. Its rejected words with a reserved bit, here and in the te_both
steps, set bit 37 unless stated otherwise.

.. list-table::
   :header-rows: 1

   * - steps
     - what they drive
     - expected
   * - 23 to 34
     - a falling and a rising edge of te_in under each polarity, polarity
       writes 0 to 1 and 1 to 0 with te_in low and with it high, and a
       rewrite of polarity 1
     - irq_cause[0] only from a rising edge with polarity 0 and a falling
       edge with polarity 1, never from a write
   * - 35 and 36
     - a word with bit 34 set and te_write 0, then a rising edge
     - the word is accepted, the polarity stays 0 and the edge counts
   * - 37 and 38
     - te_write with te_polarity 1 in a word with bit 37 set, in a size write
       of width 30 and in a word inside a 64 x 12 frame, then a falling edge
     - irq_cause[2], and the edge raises nothing because the polarity is
       still 0
   * - 39 to 53
     - eight polarity writes, each flipping the polarity, with the TE edge
       detected in the decode cycle D or in D+1, both directions of write
       and both edges
     - an edge in D judged by the old polarity and one in D+1 by the new, so
       four of the eight set irq_cause[0]
   * - 54 to 56
     - polarity 1 with te_in low, a core reset with te_in held low, then a
       rising edge
     - irq_cause 0000 after the reset, and the rising edge sets
       irq_cause[0]

For example, when polarity 0 is changed to 1 with te_in high, a falling edge
detected in cycle D raises nothing, and the same edge detected in D+1 sets
irq_cause[0].

Each decode-cycle step (action TE_DECODE) finds D from the ports. The bench
first sends a rejected word, which also carries te_write, on a pix_clk edge
that falls between 35% and 85% of a core_clk cycle. Its irq_cause[2] rises on
the edge after the one that ends its decode cycle. The word under test
follows 28 pix_clk cycles later, when pix_clk is back within 4 ps of the same
phase to core_clk, so it is decoded the same number of core_clk edges after
the pixel edge that takes it. The bench changes te_in 2.5 core_clk cycles
before the end of the cycle in which the edge must be detected, because
te_in is sampled by the first synchroniser register on the next edge and the
edge is detected in the cycle after the second. The word under test also
clears irq_cause[2]. The bench fails unless that bit falls on the edge after
the predicted end of D, and unless irq_cause[0], where it rises, rises on
the edge that ends the planned cycle. These two checks rest on a reading of
the interface specification (Interrupts). irq_cause[2] follows cfg_reject one
edge later, just as irq_enable follows cfg_enable_write, and a clear in a
word decoded in D acts on the same edge as a rejection would.

The polarity steps without a frame have nothing to drain, so they wait for 8
idle dsi_clk cycles instead of 64 (step flag SHORT_WAIT). The irq run then
simulates 66 us, against 52 us without the polarity steps. At commit 6655ab5
the twelve runs simulated 3,183 us.

Results on the head's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the bench on the head's RTL, ``signoff run
signoff/brg.toml -j 3 --only lock,design,bench,coverage,mutants`` at commit
6655ab5, and are set against release 1.1's figures on its own RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - commit 6655ab5
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - bench time (rtl_simulation_s)
     - 33.4 s
     - 30.8 s
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - line coverage
     - 99.2%
     - 99.19% (857 of 864)
   * - branch coverage
     - 98.0%
     - 97.98% (339 of 346)

Three mutants survive, the same three as in release 1.1 (Mutants that
survive above). One mutant of the draw lies in the polarity logic. It holds
``~te_level_q`` at 0 in the TE detector of brg_status.v, and the irq run
catches it. What coverage leaves out lies in brg_formatter.v, brg_ingress.v
(the pixel_lost branch) and brg_window.v, outside the polarity logic. Release
1.2's patched copy, run with that release's own sign-off file, gave the same
runs passing, mutant counts and coverage counts.

Bad inputs
~~~~~~~~~~

The polarity steps have been seen to fail on RTL that gets the polarity
wrong. These bad inputs were run on release 1.2's patched copy, whose RTL,
bench and case files are the ones now in the head, and they were not
repeated at commit 6655ab5. The first two were scratch edits of
brg_status.v, run through that release's sign-off bench, and in both the
irq run fails and the other eleven pass. The others were edits of a scratch
copy of the patched RTL, run through the irq run alone with the bench built
by the sign-off check's Verilator command. Step numbers are those of the irq
run.

.. list-table::
   :header-rows: 1

   * - bad input
     - first failing step
   * - polarity mux inverted (sign-off bench)
     - 1, a falling edge with polarity 0 among the release 1.1 steps, then
       17 and 21, and the polarity steps 24 and 25
   * - polarity taken from the word in its decode cycle (sign-off bench)
     - 42, a falling edge in D of a write from 0 to 1
   * - polarity register delayed by one cycle
     - 43, a rising edge in D+1 of a write from 1 to 0
   * - te_write not gated by the word's acceptance
     - 38, the falling edge after the rejected words
   * - te_write gated by the reserved bits and the frame, but not the size
     - 38
   * - bit 34 alone loads the polarity
     - 36, the rising edge after the word with bit 34
   * - detector that registers the level with the polarity applied
     - 25, a write from 0 to 1 with te_in low
   * - reserved field from bit 35
     - 25, the same write rejected
   * - no core reset of the polarity
     - 56, the rising edge after the reset

Gate-level runs of the polarity steps, and runs of the irq case at other
clock phases than those of seed 1 in the sign-off bench, are not part of
these checks. Outside the sign-off bench, the irq run also passed at seeds 2
to 9 on the patched copy.

TE both edges
-------------

Release 1.4 turns reserved bit 36 into te_both. te_write loads it together
with the TE polarity, and while it is 1 every edge of the synchronised te_in
sets irq_cause[0] and the polarity is not used. rtl/ already carries it, so
the figures below come from the working tree with te_both in rtl/, before it
was committed.

In the model, ``config_word`` takes a ``te_both`` argument. Either TE field
sets te_write, and the one that is not given is written as 0. The bridge
decodes bit 36 only with te_write, rejects any of bits 37 to 95, clears
te_both at a core reset and counts every edge while it is 1. ``config_word``
raises an error for a reserved value that does not fit bits 37 to 95. This
is needed because the old bit-95 example (``1 << 59``) would otherwise move
past the word and leave an accepted word. It is now ``1 << 58``. The
self-test adds bits 34 and 36 without te_write, bits 37 and 95 rejected,
te_write with te_both in words rejected for a reserved bit, a size or a frame
in progress, both edges counted under either polarity, a TE write that clears
te_both, and the reset value.

The irq run keeps its steps 0 to 56 and adds 78 te_both steps, which start
from polarity 0, te_in high and every cause enabled. Each edge step is
preceded by a clear, so its outcome shows at the step's check, and each TE
write also clears whatever is set, so an event raised by the write itself
would stay.

.. list-table::
   :header-rows: 1

   * - steps
     - what they drive
     - expected
   * - 57 to 77
     - te_both set with te_in high (57) and low (67), a rewrite of the same
       value (68), both edges with te_both 1 under polarity 0 and under
       polarity 1, and te_both cleared under each polarity. Steps 59 and 61
       clear irq_cause with te_write 0 before the falling edge of step 62.
     - no event from any write, every edge counts while te_both is 1, and
       after it is cleared only the polarity's own edge counts
   * - 78 to 81
     - a word with bits 34 and 36 set and te_write 0, then a falling and a
       rising edge
     - the word is accepted, the falling edge raises nothing and the rising
       one counts
   * - 82 to 85
     - te_write with te_polarity 1 and te_both 1 in a word with bit 37 set,
       in a size write of width 30 and in a word inside a 64 x 12 frame,
       then a falling and a rising edge
     - irq_cause[2], and only the rising edge counts, so neither field
       changed
   * - 86 to 91
     - from polarity 1 and te_both 1, te_write with te_both 0 in a word with
       bit 95 set, in a size write of height 1084 and in a word inside a
       frame, then a rising edge
     - irq_cause[2], and the rising edge counts because te_both is still 1
   * - 92 to 124
     - ten TE writes with the edge detected in cycle D or in D+1: te_both 0
       to 1 and 1 to 0 under each polarity, and polarity 1 with te_both 0
       changed to polarity 0 with te_both 1. Each takes the edge whose
       outcome differs between the old and the new fields.
     - an edge in D is judged by the old fields and one in D+1 by the new,
       so five of the ten set irq_cause[0]
   * - 125 to 134
     - te_both 1 with polarity 0, a core reset in which te_in toggles five
       times and once more as core_rst_n rises, then a falling and a rising
       edge. Then te_both 1 with polarity 1 and a reset with six toggles and
       the one at the release, then a rising and a falling edge.
     - The edge at the first release is rising and sets irq_cause[0], the
       one at the second is falling and does not. After each reset only the
       rising edge counts.

For example, when te_both goes from 0 to 1 under polarity 0 with te_in high,
a falling edge detected in cycle D raises nothing (step 97), and the same
edge detected in D+1 sets irq_cause[0] (step 93).

The decode-cycle steps use TE_DECODE as described under TE polarity. The
resets use CORE_RESET_IDLE with three parameters: the number of toggles
inside the reset, their spacing in pix_clk cycles, and whether te_in toggles
once more as core_rst_n rises. The toggles start 2 pix_clk cycles (27 ns)
after the pin falls and are spaced 2 cycles apart, so each is detected well
inside the reset. The bench fails if a toggle would come after the release.
The last toggle is made in the same time step as the release, and the model
judges it as the first edge out of reset (Readings of the specification).

The twelve runs of ``signoff run signoff/brg.toml --only
lock,design,bench,coverage,mutants --out OUT`` all pass. The check printed
these lines, at a load average near 13::

   PASS  bench        18 of 18 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 290 s

.. list-table::
   :header-rows: 1

   * - figure
     - commit 79fee79
     - te_both in rtl/
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - irq run, simulated
     - 66 us
     - 92 us
   * - bench time (rtl_simulation_s)
     - 32.5 s
     - 27.6 s
   * - line coverage
     - 99.77% (862 of 864)
     - 99.77% (865 of 867)
   * - branch coverage
     - 99.13% (343 of 346)
     - 99.14% (345 of 348)
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20

The three survivors are the known ones (Mutants that survive above), as
mutants 5 (drop_pending_q), 24 (update_q) and 108 (slot1_fill). Coverage
misses the same three branches as before and the line of the pixel_lost
branch, none of them in brg_status.v. One mutant of the draw lies in the
te_both logic. It holds te_write at 1 as the condition that loads te_both_q,
so bit 36 of every captured word is loaded, and the irq run fails at step 1.

The te_both steps have been seen to fail on RTL that gets te_both wrong. Each
bad input is one edit to a scratch copy of rtl/, built with the bench by the
Verilator command of the meeting probe (Meetings above) and run on the irq and
config cases. Two edits hit the bench's error limit in the polarity steps
before the te_both steps, so every edit was also run on a scratch irq case
without the polarity steps. The table gives the first failing step in the
irq run's numbering.

.. list-table::
   :header-rows: 1

   * - bad input
     - first failing step
   * - bit 36 not decoded (te_both written as 0)
     - 58, the falling edge after te_both is set
   * - te_both not used by the detector
     - 58
   * - no core reset of te_both
     - 128, the falling edge after the first reset
   * - reserved field from bit 36, as in release 1.3
     - 57, the te_both write rejected, and config step 8
   * - reserved field from bit 38
     - 38 in the polarity steps, and config step 4. With the te_both steps
       alone, 84.
   * - bit 36 alone acts as te_write
     - 80, the falling edge after the word with bits 34 and 36
   * - te_both taken from the word in its decode cycle
     - 97, a falling edge in D of a write from 0 to 1
   * - te_both register delayed by one cycle
     - 93, a falling edge in D+1 of the same write
   * - te_write not gated by the word's acceptance
     - 38 in the polarity steps. With the te_both steps alone, 84, the
       falling edge after the rejected words.
   * - irq_cause held in reset for one more cycle
     - 126, the rising edge at the first release

The config run fails only for the two edits of the reserved field. Outside
the sign-off bench, the irq run passed at seeds 2 to 12 with the bench built
by hand. Gate-level runs of the te_both steps, and te_in edges between the
fall of core_rst_n and the domain entering reset, are not checked.

Done reports and the judgement
------------------------------

Release 1.5 changes what a band is compared with. A band is judged when its
last word is written, against the signatures stored at that moment. A done
report accepted before then counts as stored, even while its write-back into
the signature RAM is still running. A band whose row still has a burst
waiting for its done report, in either buffer, is judged invalid and sent
whole. Bands that complete while the core waits for a core reset's flush
acknowledge are kept, and sent after it unless the usual drop rule drops
them, so only a DSI reset's flush retires bands unsent.

The model already stored every report before the next band of its row was
judged, which is the new rule whenever the report comes first. A report that
comes later is now given to the model with the frame, as the key
``awaited``, and the next band of that row is judged invalid. A band that is
replaced in its buffer before its report (``hold_replaced``) was already left
invalid, which gives the same outcome when the band that replaces it is of the
same row, and the third test below names both. The self-test adds a repeated frame
after its report, a frame judged against the report before it, and one
judged while that report is awaited. The other case files come out
unchanged. Every earlier step that holds a burst past the completion of the
next band of its row also has that burst's band replaced in its buffer or
dropped, so the model already judged the row invalid there.

We added four tests at the end of two runs rather than new runs, since the
bench check allows twelve runs and the bench has twelve. Each test repeats
the timing of its defect report where that timing matters. Where the defect
report's idle time only lets the port drain and the done reports land (1,000
idle pix_clk cycles, for example), the step waits for the drain instead,
which leaves the same state and saves about 80 us. Frames have 8 pix_clk of horizontal blanking. B and C
differ from A in one byte of tile column 0 and of column 2 of row 0.

.. list-table::
   :header-rows: 1

   * - steps
     - what they drive
     - expected
   * - drop 116 to 121
     - 512 x 4 frames A, A, B, C, C, C, so row 0 takes buffer 0 and buffer 1
       in turn. Frame 2 follows frame 1 after 40 idle cycles and completes
       about 1.7 us after frame 1's report. Frame 4 follows frame 3 after 4
       idle cycles, so frame 3's burst (window 0-0, 196 words) ends about
       1.4 us into frame 4.
     - Frame 2 sends nothing. Frame 4 is compared with B, so columns 0 and 2
       are sent as two windows, and the panel ends on C.
   * - drop 122 to 127
     - 512 x 4 frames A, A, B, C, C, C. The host holds frame 3's last word
       until 40 pix_clk cycles after frame 4's last word, so frame 4
       completes in the other buffer while frame 3's burst waits.
     - Frame 4 is sent whole (pixels 0 to 511), and frames 5 and 6 send
       nothing.
   * - drop 128 to 133
     - 512 x 8 frames A, A, B, C, C, C, so row 0 always takes buffer 0. The
       host takes 194 of the 196 words of frame 3's row 0 and holds the last
       two in the egress FIFO until 3 us after frame 4's row 0 has completed.
       The band has been passed to the FIFO in full, so nothing is dropped.
     - Frame 4's row 0 is sent whole, and the panel ends on C.
   * - resets 26 to 28
     - A size write of 256 x 16 and a frame whose four bands are all dirty.
       core_rst_n falls after word 50 of band 0's burst, for 240 core_clk
       cycles, and the host holds dsi_word_ready low from then until 20.6 us
       after the rise. The next frame comes 80 idle cycles after the last
       one, so its band 0 completes 15.9 us after the rise, band 1 3.9 us
       later, and band 2's first word comes 0.7 us before the filler is
       taken. The frame is then repeated.
     - Band 0 waits in buffer 0 until band 2's first word drops it, without
       a burst, and irq_cause[1] is set. Bands 1, 2 and 3 follow the filler
       in order, whole. The repeat sends band 0 whole and nothing else.

A design that judges frame 4 of the second test against A, which frame 2
stored, sends column 2 alone. Frame 3's report then stores B and frame 4's
report C, and the panel keeps B's column 0 for good. On release 1.4's RTL (commit 3fbed66, copied out of the tree and run with
``signoff run ... --only design,bench`` on a copy of design.json), the other
ten runs pass and these two fail. The drop run stops at the bench's limit of
8 errors on the first error of the third test::

   test drop step 117: burst for band 0 (6173 bytes) where none was expected
   test drop step 119: band 0 burst of step 119: seen 1565 bytes, crc cb3fc94a,
     windows 256-383; expected [3130 bytes, crc 34e5e38e, windows 0-127 256-383]
   test drop step 125: band 0 burst of step 125: seen 1565 bytes, crc 3701ddee,
     windows 256-383; expected [6173 bytes, crc 87d2f304, windows 0-511]
   test drop step 131: band 0 burst of step 131: seen 1565 bytes, crc 319503ee,
     windows 256-383; expected [6173 bytes, crc 2efffcc9, windows 0-511]
   test resets step 27: burst for band 2 where step 27 expected band 1
   test resets step 27: irq_cause 0000, expected 0010

Each test run alone, as a case of its own, fails the same way at seeds 1 to
7, and passes on the mended RTL at the same seeds. The first three tests also
fail at their panel checks (``panel image differs from the frame in 1
pixels``, pixel (5, 1)).

The tests leave some points open. The reports of the first test land 1.7 us
and 5.8 us before the judgement, long after their write-back has ended, so no
test judges a band while a write-back of its row is still running. A scratch
sweep of the second test's frames at 384 pixels, with the held word released
from 8 pix_clk cycles before to 3 after the next frame's last word, sent
columns 0 and 2 for every release up to the last word and the whole band for
the later ones on the mended RTL, and never column 2 alone. A scratch probe of
u_sigstore showed that the releases 2, 1 and 0 pix_clk cycles before the last
word were judged while the report's write-back was still running (stored1
high), so the rule holds there too, though no run in the bench aims at it. In
the flush test, band 1's burst leaves the band buffer only about 0.1 us before
band 3's first word would drop it, so a formatter that is slower by that much
fails the test for the wrong band.

On the release 1.5 RTL the sign-off coverage check gives the same figures with
these steps and without them: lines 99.77% (880 of 882) and branches 99.16%
(354 of 357), with the three branches listed under Coverage still not taken.
Coverage alone therefore does not show these defects. The mutation check,
run with these steps on the release 1.5 RTL (commit cbe7ea5), passes with the
three known survivors (Mutants that survive above): 5 (drop_pending_q), 24
(update_q) and 107 (slot1_fill, numbered 108 before the window's new port
moved its line).

Drop steps 134 to 151 bring a done report within two cycles of the judgement
of the next band of its row. In 256 x 8 frames, where row 0 always takes one
buffer and row 1 the other, P changes one byte of tile column 0 and the host
holds P's last word. Q, the next band of the row, changes one byte of column 1,
and the bench takes P's word 3 to 7 core_clk cycles after Q's last pixel word
(action REPORT_MEET, steps 137, 140, 143, 146 and 149 for row 0 and 138, 141,
144, 147 and 150 for row 1). The cycles are counted from the first core_clk
edge after the pix_clk edge that follows the one that takes Q's last word,
since a pixel word crosses one pix_clk cycle later. Q may be sent as column 1
or whole (model key ``raced``), and the next frame must send nothing for its
row. The meeting probe, which now also prints where an accepted report lands
against the judgement of its buffer, puts offsets 3 to 6 at 2 and 1 cycles
before Q's judgement (crc_done in u_sigstore), in its cycle and 1 cycle after,
at seeds 1 to 4. At offset 7 the report is no longer accepted. The steps add
164 us to the drop run. In back-to-back bench runs at a load average near 12,
the bench time (rtl_simulation_s) was 30.1 s without them and 32.3 s with
them. Coverage and the mutation check give the figures above, with the same
three survivors.

On the head's RTL the drop run passes, and Q is sent as column 1 at offsets 3
and 4 and whole from offset 5 on. With rtl/brg_sigstore.v of commit 45d6eec
in a scratch copy the probe gives the same offsets, the drop run fails and the
other eleven runs pass. At offset 5 the write-back started by P's report stores
Q's signatures and marks the row valid while Q's burst is on the link, and Q's
own report then clears the row, so the next frame sends it whole again. Row
0's fault shows in step 144, and row 1's in step 146 behind the burst held in
step 145::

   test drop step 144: burst for band 0 where step 144 expected band 1
   test drop step 144: burst for band 1 (3101 bytes) where none was expected
   test drop step 146: burst for band 1 where step 146 expected band 0

The five errors after these come from bursts out of step, up to the bench's
limit of 8.

Ingress FIFO overflow
---------------------

The pixel port has no ready signal, so a word that meets a full ingress FIFO
is lost and sets irq_cause[3]. At the rated clocks the FIFO never fills, and
until commit 04b3a8c the bench only checked that irq_cause[3] stayed low. A
pixel-side toggle that never flipped (line 152 of brg_ingress.v replaced by an
empty statement) passed every run.

The core side reads at most one word every other core_clk cycle, and the FIFO
holds 64 words. At a core_clk period P it reads one word per 2P against one
pixel word per 13.468 ns, so the FIFO can fill only when P is above 6.734 ns.
Each lost word flips a toggle on pix_clk, which reaches core_clk through two
registers, and irq_cause[3] is set on each change seen there. Lost words come
at most one per pix_clk cycle, so while P is below 13.468 ns a core_clk edge
falls between any two flips and every one of them shows. With a longer period
two flips can fall between samples and cancel. We take 10 ns, near the middle
of that range. The FIFO then gains 1 - 13.468/20 = 0.33 words per pixel word,
so with lines sent back to back it fills after about 200 words and then loses
about one word in three. A 512 x 4 frame (512 words) loses about a hundred.

In scratch runs with a probe that counted u_ingress.pixel_lost and the
pulses of u_ingress.fifo_overflow (not part of the bench), each slowed frame
of the irq run lost 107 words and reported 107, at seeds 1 to 5. The same
probe at seed 1, with the case regenerated for other periods, gave:

.. list-table::
   :header-rows: 1

   * - core_clk period
     - words lost in the frame
     - lost words reported
   * - 6.5 ns, 7.0 ns
     - 0
     - 0
   * - 10 ns
     - 107
     - 107
   * - 13 ns
     - 186
     - 186
   * - 14 ns
     - 205
     - 205
   * - 20 ns
     - 278
     - 148

At 7.0 ns the FIFO gains only about 20 words over the frame. At 13 and
14 ns no two flips happened to fall between the same two samples, but at
20 ns, where two words in three are lost, they cancelled in pairs.

The bench action SLOW_CORE sets core_clk to the step's period (in ps) just
before the frame's first word, and the clock generator takes it at its next
half period. The core then writes the egress FIFO more slowly than dsi_clk
reads it, so a burst at that period would fail the full-rate check. The
slowed frame therefore holds one band, which can only complete on the
frame's last word, and the bench restores 0.9 ns as soon as it has driven
that word, before the pixel side takes it. The FIFO is full at that point, so
the core still has about 64 words to read, all at the rated clock. The bench
fails a SLOW_CORE frame of more than four lines.

A lost pixel_eol leaves the core a line behind, so the frame may still be in
progress after its last word, and a configuration word would then be
rejected. At seed 1 the first slowed frame ends that way (the probe showed
u_ingress.frame_active_q still set at the next step) and brings no burst,
and the second completes and is sent whole with whatever words its band got.
The frame after each slowed frame therefore starts with pixel_sof before any
configuration word, and gives every tile a new seed, so that its band is
dirty in every column whatever the band holds, and its burst is exact.
In the model, ``Bridge.lost_frame`` sets cause 3, leaves the band in any
state with the panel unknown, and refuses both a configuration word before
the next frame start and a next frame that keeps any tile's seed.

Steps 135 to 144 of the irq run, at 512 x 4, come after its last decode step
and are checked under TRACK_IRQ, so irq is compared with the causes on every
core_clk cycle, slowed or not.

.. list-table::
   :header-rows: 1

   * - steps
     - what they drive
     - expected
   * - 135
     - a size write, irq_enable 0111 and a clear of every cause, then a frame
       with core_clk at 10 ns
     - irq_cause 1000 and irq low
   * - 136
     - a frame with every tile new, started before any configuration word
     - the band sent whole and the panel matches, irq_cause 1000
   * - 137 to 139
     - irq_enable 1111, a clear of bits 0 to 2, then a clear of bit 3
     - irq high, still high with irq_cause 1000, then irq_cause 0000 and irq
       low
   * - 140
     - a frame at the rated clock with tile column 1 changed
     - column 1 alone, irq_cause 0000
   * - 141 and 142
     - a frame with core_clk at 10 ns and irq_enable 1111, then a frame
       with every tile new
     - irq_cause 1000 and irq high, then the band whole
   * - 143 and 144
     - a clear of bit 3, then a repeat of step 142's frame
     - irq_cause 0000, and the repeat sends nothing

The meeting, report-meeting and decode steps place events from core_phase and
a fixed period, so after a period change each fails with ``... after a change
of the core_clk period``. The change itself fails while a meeting is still
open and in a run that measures the drain. In a scratch copy of the irq case
with a decode step after the overflow steps, the guard fired, and the decode
checks behind it also failed, with irq_cause[2] cleared 1.2 ns away from the
predicted edge. A scratch case with the drain figure and a slowed frame
failed with ``core_clk period changed in a run that measures the drain``.

The steps end the irq run rather than form a run of their own, because the
bench check allows twelve runs. A scratch clone with a thirteenth plusarg
line failed the design check with ``bench/runs: 13 runs (at most 12)``.

On a scratch clone of commit 04b3a8c with the toggle's line replaced by an
empty statement, ``signoff run signoff/brg.toml -j 3 --only
lock,design,bench`` fails the irq run at step 135 and passes the other eleven
runs. Steps 0 to 134 of the irq run pass too, up to the error limit of 8::

   test irq step 135: irq_cause 0000, expected 1000
   test irq step 136: irq_cause 0000, expected 1000
   test irq step 137: irq_cause 0000, expected 1000
   test irq step 137: irq 0, expected 1

Outside the sign-off bench the irq run passed at seeds 2 to 9.

.. list-table::
   :header-rows: 1

   * - figure
     - before the overflow steps
     - commit 04b3a8c
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - irq run, simulated
     - 92 us
     - 161 us
   * - line coverage
     - 99.77% (880 of 882)
     - 100% (882 of 882)
   * - branch coverage
     - 99.16% (354 of 357)
     - 99.44% (355 of 357)
   * - mutants caught, all modules
     - 28 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20

Before the overflow steps, the bench figures come from a bench-only run at
commit e17fa86, and the coverage and mutant figures are those of the release
1.5 RTL under Done reports and the judgement, which were not run again at
that commit. The figures for commit 04b3a8c come from
``signoff run signoff/brg.toml -j 3 --only lock,design,bench,coverage,mutants``
at a load average near 11. Its survivors are 5 (drop_pending_q), 24
(update_q) and 107 (slot1_fill), and also 20, the brg_egress.v mutant of
``used[0]``, whose proof runs out of time under load (Own checks, after the
table).
No mutant of the draw lies in the overflow logic.

Latency
-------

The latency bound is measured by a separate simulation,
``tests/latency/run.sh [LIMIT [INGRESS [EGRESS]]]``, which builds its own top
around ``brg`` and reads internal strobes by hierarchical name: the band
buffer taking a word (``u_band_buffer.write_valid``, with ``u_pack.band_end``
for a band's last word) and the egress FIFO write (``u_egress.write_enable``).
It counts core_clk cycles from a band's last word to the fourth egress word of
the band's burst, which is the first payload word, with dsi_word_ready high
and every burst drained before the next band completes. It also times the two
crossings around that bound: from the pix_clk edge that takes a pixel word to
the band-buffer write of its bytes (every write of 80 bands, 7,344 writes),
and from an egress FIFO write to the dsi_clk edge that presents the word on an
idle port (the first word of each burst). Bands are measured at widths 1920,
1000, 56 and 44, with the first window at pixel 0, 384, 896 and 1792, and the
narrow widths end their lines with a tail write. The script fails above LIMIT
(20 by default), above INGRESS core_clk edges after the pix_clk cycle (9) or
above EGRESS dsi_clk edges after the core_clk cycle (3). It measures 16, 9 and
3 (2.98 dsi_clk cycles), and with limits of 5, 8 or 2 it is seen to fail. The
kit cells come from the platform's Verilog models and the macros from
tb/macros.

Own checks
----------

Each of the project's own checks has been seen to fail once on an input that
it exists to catch. The bad inputs are built by the scripts in tests/negative/,
one for each check, which are run by hand and not by CI. Each script copies
what it changes under build/owncheck, runs the check there and prints
``NEGATIVE PASS`` only if the check exits nonzero with its failure line. The
scripts for database checks take another database (or results folder) as
their argument. The databases are the placed and the clock-tree databases
built with the flow of commit 7e9f85c (``3_place.odb`` and ``4_cts.odb``), and
the simulations use the RTL of commit 86d96b1. The final-layout clock report
is tested on the ECO's final database and SPEF in ``build/flow``.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - bad input
     - failing line
   * - ``make latency``
     - first payload word at most 20 core_clk cycles after a band's last word,
       a pixel word in the band buffer at most 1 pix_clk plus 9 core_clk
       cycles after it is taken, and an egress word on an idle port at most
       1 core_clk plus 3 dsi_clk cycles after its write
     - a limit of 5 (the bound measured is 16), an ingress limit of 8 or an
       egress limit of 2
     - ``LATENCY FAIL: over the limit``, ``LATENCY FAIL: pixel word to band
       buffer over the limit``, ``LATENCY FAIL: egress FIFO to DSI word port
       over the limit``
   * - ``make reset-x``
     - no control output unknown from the end of a 216 ns reset
     - brg_status.v with the reset of irq_cause removed
     - ``RESET_X FAIL: 40001 failed checks in 40001 samples``
   * - ``make scan-shift``
     - every chain returns the pattern after its length
     - clock-tree database with SE of ``u_band_buffer.read_data_valid`` tied
       low, so the tracer still passes
     - ``SCAN_SHIFT FAIL: 1 of 8 chains wrong`` (chain 4, no lag reproduces
       the pattern)
   * - ``make clock-report``
     - on the ECO's final database with its SPEF, one session per corner:
       insertion delay at most 350 ps and skew at most 80 ps per domain at
       SS, TT and FF, and clock-pin slew at most 60 ps at TT, over every
       register, latch and macro clock pin of core_clk, pix_clk and dsi_clk,
       with every clock net annotated; the clock pins of spare flops that a
       tie of their own group holds low are no sinks
     - no SPEF; the SPEF without the section of
       ``clknet_leaf_10_core_clock``; limits of 50 ps, 1 ps and 5 ps at TT;
       a copy of r21's final database whose spare flop
       ``spare_crc0_sdfh_0`` takes its clock from the tie net of group crc1
       (``tests/negative/clock_report_spare.sh``)
     - ``CLOCK_REPORT FAIL (SS): no file ...``, ``CLOCK_REPORT FAIL (SS): 1
       of 1536 clock nets have no parasitics, first
       clknet_leaf_10_core_clock`` and ``CLOCK_REPORT FAIL (TT): figures over
       their limits: 9``; ``CLOCK_REPORT FAIL (SS): 1 sinks without a clock
       arrival, first spare_crc0_sdfh_0/CLK``
   * - ``make clock-report-trial``
     - insertion delay at most 350 ps and skew at most 80 ps per domain and
       corner on the clock-tree database, with placement estimates
     - the placed database, and the clock-tree database with eight HB4 cells
       ahead of ``clkbuf_leaf_0_core_clock_regs`` (core_clk 1124.6 ps with
       780.5 ps of skew at the slow corner)
     - ``clock tree report: no propagated clock arrivals; is the tree
       built?`` and ``clock tree report: a domain is over its insertion or
       skew limit``
   * - ``make hold-area``
     - hold buffers and delay cells at most 10% of standard-cell area, split
       into SRAM band buses, ingress FIFO register files, scan-in paths and
       the remainder. It reads the ECO's final database, which is the
       hand-off layout, and ``BRG_ODB=FILE openroad -exit -no_init
       scripts/hold_area.tcl`` reads another.
     - placed database with 8,152 unplaced HB4 cells added (8,176 on the
       placed database of the current flow)
     - ``hold_area_pct 12.00 (limit 10.0)``, then ``HOLD_AREA FAIL``
   * - ``make slvt``
     - SLVT cells at most 32% of standard cells
     - clock-tree database with 12,292 LVT and RVT cells swapped to SLVT
     - ``slvt_pct 35.00 (limit 32.0)``, then ``SLVT FAIL``
   * - ``make floorplan-check``
     - utilisation, outline, macro row and orientation, keep-outs, pin edges
       and order, routing layers and scan chains
     - placed database with ``pixel_data[95]`` moved from the west to the
       east edge
     - ``FAIL  102 pins on the west edge on M4: wrong pixel_data[95] (M4)``
   * - ``make first-stage-se``
     - every ``*_sync*meta_q*`` flop is a scan flop whose SE is driven from
       scan_en through buffers and an even number of inverters, with D and SI
       on different nets
     - clock-tree database with SE of ``u_core_reset_sync.meta_q`` moved to a
       TIELO output
     - ``FIRST_STAGE_SE FAIL: 1 of 38 first stages, first:
       u_core_reset_sync.meta_q$_DFF_P_ SE: _54816__1 (TIELOx1_ASAP7_75t_L)
       on net is not a buffer or inverter``
   * - ``scripts/electrical_check.tcl``, the last step of ``make eco``
     - no slew, capacitance or fanout violation on the ECO's final database
       and SPEF at SS, TT and FF (one session per corner, functional
       constraints), and no routed net left without wires
     - the final database of r08 with its SPEF, and the same SPEF with
       0.5 pF on one signal net (``tests/negative/electrical_check.sh``)
     - ``corner SS: slew violations 115, capacitance 1, fanout 0, unrouted
       nets 0`` (124 and 2 with the load), then ``ELECTRICAL FAIL (SS)``
   * - ``flow/eco.tcl``, each ECO session
     - the session stops without the SPEF of its input database (written
       by ``flow/eco_extract.tcl``), and a session that routes stops if
       any net with two pins or more is left without wires
     - the ECO's final database of the r11 trial without its SPEF, and the
       same database with one two-pin net's wires and guides removed, routed
       with one pass of two router iterations
       (``tests/negative/eco_route.sh``)
     - ``[ERROR FLW-0878] ECO: no no_spef.spef beside the input database``;
       ``[ERROR FLW-0877] ECO route: 1 nets without wires`` (net ``_00010_``)
   * - ``flow/eco_slew.tcl``, the ECO's slew step
     - the step stops on a violator line of the timer's report that it
       cannot read, and when the timer counts violations that the report
       does not name; the timer's own report on a clean design passes
     - a one-buffer design with the report replaced by a line of another
       layout, then by an empty report with a count of 3
       (``tests/negative/eco_slew.sh``)
     - ``[ERROR FLW-0884] ECO slew: unparsed line in the slew report``;
       ``[ERROR FLW-0885] ECO slew: the timer counts 3 slew violations, the
       report names none``
   * - ``make scan-timing``
     - setup and hold met with scan_mode 1 and scan_en free (shift and
       capture), every register on scan_clk, at SS, TT and FF, but spare
       flops whose clock pin a tie cell of their own group holds low
     - the routed database of r05 and its SPEF, whose scan inputs had no
       hold repair in scan mode; a copy of r21's final database whose
       spare flop ``spare_crc0_sdfh_0`` takes its clock from the tie net
       of group crc1 (``tests/negative/scan_timing_spare.sh``)
     - ``corner SS: setup WNS 4310.7 ps, hold WNS -20.2 ps, registers
       without scan_clk 0``, then ``SCAN_TIMING FAIL (SS)`` (TT -13.2 ps,
       FF -13.8 ps); ``no scan_clk at spare_crc0_sdfh_0/CLK``, ``registers
       without scan_clk 1``, ``SCAN_TIMING FAIL (SS)`` (r21's database
       itself passes)
   * - ``make spares``, and the spare check in ``make ci-place``
     - 40 spare groups of 17 cells with the planned mix, each FIRM in two
       rows within 10 um of what it serves and out of the macro halos, every
       input on a tie of its own group, outputs open, dont_touch on all but
       the flop
     - copies of run r19t's placed database with one spare NAND2 removed,
       and with one moved 5.4 um east (``tests/negative/check_spares.sh``)
     - ``FAIL  40 groups and 679 spare cells (planned 40 groups of 17)``;
       ``FAIL  group band0bank0 ... cells spread over 8.21 x 0.54 um``
   * - ``make ci-place``, check_setup with spare flops
     - every register clock pin is clocked, but the CLK pins of spare flops
       that a tie cell of their own group holds low
     - a placed copy whose spare flop ``spare_crc0_sdfh_0`` is clocked from a
       tie cell outside its group (``tests/negative/ci_spare_clock.sh``)
     - ``Warning: 1 unclocked register/latch pins other than spare flops.``,
       then ``CI FAIL: check_setup reports problems``
   * - ``make eco``, the route pass's retry on DRT-1231
     - a pass that stops on a pin without an access point runs again with
       that pin's nets reopened, and the stage fails when an attempt names
       no new pin or after three attempts
     - a stub pass that always stops on the same pin
       (``tests/negative/eco_access.sh``, which also shows the retry
       mending a stub that routes once the pin is reopened)
     - ``ECO route: pass 1 failed (attempt 2, ...5_5_eco_route1.attempt2.log)``
   * - ``make eco``, the route's pass loop
     - a later pass runs only while the pass before removed violations, up
       to three passes, and the stage fails on any left after the last; a
       pass that stops on DRT-1231 and then routes counts as one pass
     - stub passes (``tests/negative/eco_route_passes.sh``): 5 then 5
       violations; 5, 2, then 1; a second pass that stops twice on the same
       pin. The same script on the flow file of commit d76073b fails its
       good case, 5 violations then a second pass that stops once and
       leaves 2: the retry's pin count took the place of the last pass's
       violation count
     - ``ECO route: 5 router violations left after pass 2``; ``ECO route:
       1 router violations left after pass 3``; ``ECO route: pass 2 failed
       (attempt 2, ...)``
   * - ``flow/clock_size.tcl``, the ECO's clock sizing step
     - the step stops when no core_clk sink has a clock arrival
     - a one-flop design with no clock, then with core_clk on an input
       that reaches no clock pin (``tests/negative/clock_size.sh``)
     - ``[ERROR FLW-0888] clock sizing: no core_clk arrival at any sink``
   * - ``scripts/eco_clock_check.sh``, the clock check in ``make eco``'s
       repeat loop
     - core_clk's latest sink at SS on the final extraction, read from the
       final clock report, at most ``BRG_ECO_CLOCK_LIMIT`` (340 ps), or a
       fix round sizes the clock buffers again; the stage stops when the
       report gives no figure
     - r21's final database with no SPEF, with its SPEF less the section
       of one core_clk leaf net, with a limit of ``340ps``, and with a
       limit of 250 ps (``tests/negative/eco_clock_check.sh``)
     - ``ECO_CLOCK FAIL: the clock report stopped without its figures
       (CLOCK_REPORT FAIL (SS): no file ...``, the same with ``1 of 2024
       clock nets have no parasitics, first clknet_leaf_62_core_clock``,
       ``ECO_CLOCK FAIL: limit 340ps is not a number``; ``ECO_CLOCK OVER:
       core_clk latest sink 351.0 ps at SS
       (u_formatter.word_q[4]$_DFF_P_/CLK), over 250 ps``
   * - ``make spares`` on release 1.4's layout
     - the unused spares as before, and each used spare connected as the
       patch's list has it; an unlisted spare in use fails
     - the patch less the cell line of ``spare_ingress1_inv_2``, on r24t's
       database (``tests/negative/check_spares_patch.sh``)
     - ``FAIL  group ingress1 ... spare_ingress1_inv_2 is in use but has no
       cell line``, then ``CHECK_SPARES FAIL``
   * - ``make scan-shift`` with the used spare flop
     - every scan flop, the used spare flop among them, on a chain
     - r24t's database with the used flop cut out of chain 7
       (``tests/negative/scan_shift_spare.sh``)
     - ``1 scan flops on no chain``
   * - ``scripts/base_source.sh``, release 1.3's sources for the base
     - the head's files with the reverse patch applied must match release
       1.3's digests, or no flow stage runs
     - a copy of the tree with one line added to rtl/brg_crc.v
       (``tests/negative/base_source.sh``)
     - ``- digest differs: rtl/brg_crc.v``, then ``BASE_SOURCE FAIL: the
       patched copy is not release 1.3``
   * - ``make eco2``'s edit and ``make eco2-synth``
     - each spare pin is on the tie that the patch names, and each moved
       pin on the old net or a buffered copy of it
     - the patch with a wrong tie and with a wrong old net, on r23's final
       database and synthesis netlist (``tests/negative/eco2_patch.sh``)
     - ``[ERROR FLW-0964] ECO2: spare_ingress1_nor2_0/A is not on its tie
       net spare_ingress1_low_1``; ``[ERROR FLW-0969] ECO2: _46904_/B is not
       on _22802_ or a buffered copy of it``; ``synth_patch: _46904_/B is on
       _22803_, not _22802_``

In the first sign-off of run r24t, which ran beside a flow run, mutant 20
(``u_egress.used[0]`` inverted) was reported as a survivor, and in the
second it was proved equivalent. Its equivalence proof seems to run out of
time under load, so a loaded release run may list it again.

The checks of release 1.2's ECO (eco/eco1/cones.py, eco/eco1/eco1.tcl and
``make equiv-collapse``) and their negative tests belong to that release, and
are kept with it at commit ab2ad03.

On the unchanged inputs, ``make latency`` (16 cycles) and ``make reset-x``
pass on the RTL, ``make floorplan-check`` passes on the placed database and
``make scan-shift`` on the clock-tree database. ``make first-stage-se`` finds
38 first stages and passes on both databases, and so does ``make slvt``
(4.2% and 8.1%). ``make hold-area`` passes on the placed database and fails
on the clock-tree database at 11.39%, which is the open hold-area item. The
clock-tree report has no passing database yet, because the real tree is over
budget in core_clk (476 ps and 132 ps at the slow corner).

On the final database of run r08, every own check passes except the
clock-tree report, which fails on the core tree's 422 ps at SS. On run r09's
final database every own check passes except the clock-tree report again,
now at 384.3 ps at SS with skew, TT and FF within their limits, and the
ECO's electrical check, which stopped the ECO stage at 36 slew violations
at SS. The figures are in the README and in runs/r09_clean_signoff.rst.
On run r13's final database every own check passes except the clock-tree
report (354.1 ps at SS, TT and FF within limits), and the ECO's electrical
check stopped at 3 slew violations at SS after its second round
(runs/r13_clean_signoff.rst).
In run r14, one uninterrupted ``make signoff`` at commit fac221f, the ECO's
electrical check passed at SS, TT and FF after its third round, and every
own check passes on the final database, the clock-tree report among them
(core_clk 279.6-343.3 ps at SS, skew 63.7 ps; runs/r14_clean_signoff.rst).

``make clock-report`` measures the final layout rather than the tree stage.
Each corner runs in its own openroad session with only that corner's Liberty
files, because a session with several corners gives the fast one slow
delays. A sink's insertion delay is the latest arrival of the rising clock
edge, counted from the clock port with the derates of
``constraints/brg_func.sdc``, and a domain's skew is the spread of those
arrivals. The plan states the insertion delay at SS only, so the same 350 ps
is applied at TT and FF. Skew is judged at every corner and clock-pin slew
at TT. A missing database or SPEF, a corner that does not load, a clock net
without parasitics, a sink without a clock or an empty domain fails the
report. Its output ends with a stage table of the first and last core_clk
sink at each corner. The table lists every cell from the port to the sink
(entry buffer, mux, trunk buffers, clock gate, leaf buffers) with the wire
delay into it, its own delay and the arrival at its output, and adds them
up per stage against the budget of 40 ps for the mux, 150 ps for the trunk,
40 ps for the gate and 70 ps for the leaves. Tree fixes start from this
table.

On the ECO's final database in ``build/flow`` when the report was written,
it fails at every corner on the core tree:

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk (ps)
     - pix_clk (ps)
     - dsi_clk (ps)
     - worst clock-pin slew
   * - SS
     - 309.3 to 418.6, skew 109.2
     - 167.7 to 179.3, skew 11.6
     - 177.1 to 186.2, skew 9.1
     - 81.1 ps (not judged)
   * - TT
     - 239.9 to 340.1, skew 100.2
     - 128.2 to 135.5, skew 7.3
     - 136.0 to 143.6, skew 7.7
     - 75.3 ps, over 60 ps
   * - FF
     - 199.3 to 298.2, skew 98.9
     - 106.6 to 111.0, skew 4.4
     - 113.7 to 121.0, skew 7.3
     - 72.7 ps (not judged)

The worst slew is at ``u_band_buffer.u_band0_bank0.read_data[0]`` at every
corner. The latest core_clk sink is in ``u_band_buffer.u_band1_bank2``,
where 59 ps of wire sit ahead of one leaf buffer below the gate. On the same
database ``make hold-area`` passes at 4.30% (2,873 delay cells, 293 um2),
with 2.71% on the band buses, 0.17% on the ingress FIFO, 0.94% on scan-in
paths, none of them at a change of clock domain, and 0.48% elsewhere.

The tree-stage report fails on a figure over its limit only with
``BRG_CLOCK_STRICT=1``, which ``make clock-report-trial`` sets. Inside the flow
(flow/cts_post.tcl) it runs without it, so that an over-budget tree is
reported and the flow goes on.

Regenerating and self-test
--------------------------

``python3 model/brg_model.py --selftest`` checks the model's ECC against the
exit_sleep_mode and display_on headers (05 11 00 36 and 05 29 00 1C), CRC-16
and CRC-32 against their check values for the string 123456789 (6F91 and
CBF43926), the merge example of the specification and the byte counts of a
fully dirty band. It also proves the changes that the static run uses to flip
one signature bit. At width 1412, for tile columns 0 and 11 and each of the 32
bits, the change found by ``signature_flip`` gives a signature that differs
in exactly that bit, both with full lines and with lines 0 to 2 cut to eight
words, and the tile's bytes differ. The signature is taken over the band words
as the specification defines them, with the zeros past the end of each line.

The model keeps what the panel holds beside the store, band by band, and
refuses any frame in which a band could be valid while the panel holds other
pixels. A dropped, cut or filled burst leaves the panel undefined for its
band. The self-test runs the meeting of P and Q through the model (both end
invalid, and only Q's row comes again, whole) and checks that a store that
vouches for a dropped band is refused. With the model changed to keep a
dropped band valid, both the self-test and ``gen_cases.py drop`` stop with
``band 0 is stored valid while the panel holds other pixels``. It also checks
the judgement of release 1.5: a frame that repeats one whose report has
landed sends nothing, a frame after a report is compared with it, and a frame
judged while the report of its row is awaited is sent whole. A frame whose
report lands near its judgement (key ``raced``) may be sent either way, and its
repeat sends nothing.

For the overflow steps the self-test checks that a frame with lost words
raises cause 3 with its enable clear and irq low, that a configuration word
before the next frame start and a next frame that keeps a tile's seed are
both refused, that the frame after is sent whole, and that only a clear with
bit 3 clears the cause.

``python3 model/gen_cases.py`` rewrites every case file, and
``python3 model/gen_cases.py NAME`` one of them.
