Design review
=============

The plan was reviewed against the statement of work before design work began,
by reading it through concrete cases. Each finding below was shown with a
failing case, and the plan was fixed before the RTL was written. A second
review added S1, verification added V1, R12 came with the TE polarity
setting of release 1.2, R13 with te_both in release 1.4, and V2 to V6 are
defects that release 1.5 mends. The last column names the test or run that covers
each finding. The README says which of these runs have been made and which
are still open.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 32

   * - #
     - failing case
     - fix
     - covered by
   * - R1
     - A fully dirty band is 23,069 bytes, so a burst ends inside a 64-bit word
       and the host would send three undefined bytes to the panel. Running
       packets on across bands instead would leave the last bytes waiting for
       the next dirty band.
     - Each band's burst starts at lane 0 and ends with dsi_word_last, and
       dsi_word_bytes gives the valid bytes of the last word.
     - Bench runs ``workload`` and ``static`` (byte count and framing of every
       burst against the model, nothing pending after a static frame).
   * - R2
     - With four slots, dirty columns 0, 2, 4, 6, 8 put clean column 1 in a
       window. If the host stalls and a later band overwrites the buffer, the
       packet in flight carries new pixels into column 1, whose stored CRC
       is still right, so it is never resent. A, B, A content over three
       frames with the B band dropped fails the same way.
     - A dropped band is marked invalid and sent whole in the next frame.
     - Bench run ``drop`` (forced drop in mid-window with a merged clean
       tile, a static frame and A-B-A content; the panel image rebuilt from
       the DSI stream is compared with the frame).
   * - R3
     - A macro clock pin on the gated leaf of its own input registers samples
       access k-1 on the edge that loads access k.
     - A macro's clock pin is never gated; ce_in, registered beside the macro,
       enables the access.
     - Bench run ``static`` (single-tile changes far apart in time, so every
       macro access stands alone); the gate-level simulation of the sign-off
       runs in r08 and r15, on the synthesised and final netlists.
   * - R4
     - A band's last words sit in the egress FIFO when dsi_rst_n flushes it,
       but the band was already written back, so the store vouches for
       tiles that the panel never received.
     - Write-back waits for the DSI side's report that the host took the
       band's last word; a DSI reset before that marks the band invalid.
     - Bench run ``dsi_reset`` (dsi_rst_n in each of the last 16 word cycles
       of a band, then a static frame that must resend the band whole).
   * - R5
     - A core reset mid-payload with dsi_word_ready low asked at once for a
       FIFO reset, a closing dsi_word_last held until taken, and no transfer
       in reset.
     - A core reset does not reset the DSI side, which closes the burst with
       a filler word and then acknowledges; the core writes nothing until the
       acknowledge arrives.
     - Bench run ``resets`` (core_rst_n at its minimum length mid-payload,
       with ready high and with ready low).
   * - R6
     - At width 1000 a line is 3,000 bytes and its last band word holds 24
       bytes, so lines 1 to 3 of a window land late and the packet overruns
       its word count.
     - Widths are multiples of 4 pixels; the aligner uses a per-word
       valid-byte count and a carry register.
     - Bench run ``widths`` (1000, 1080, 1916 and 32 pixels, full and partial
       windows) against the model.
   * - R7
     - TE set irq every frame and the only clear was an acknowledge in
       blanking, so other events were invisible.
     - Four sticky causes on irq_cause, each cleared by its own bit of the
       clear mask; irq is the OR of enabled causes; enables off after reset.
     - Bench run ``irq``.
   * - R8
     - A flow SDC that holds scan_en at 1 holds every clock gate's SE at 1,
       so OpenSTA passes no edge and shift hold on gated registers goes
       unrepaired.
     - The flow SDC holds only scan_mode and leaves scan_en free; the
       sign-off shift SDC holds both.
     - The sign-off runs in r08, r15, r21, r23, r25 and r28, mode shift,
       hold at SS, TT and FF (r15: +24.2, +17.5 and +10.0 ps; r21: +31.6,
       +17.2 and +10.0 ps; r23 and r25: +31.6, +17.2 and +9.8 ps; r28's
       release run: +32.7, +16.9 and +8.9 ps); ``make scan-timing`` on r08,
       r15, r21, r23, r25 and r28 with scan_en free. The flow's constraints
       (``constraints/brg_flow.sdc``) leave scan_en free.
   * - R9
     - The core tree at SS (clock mux, ICG, a 290 um reach) exceeds 350 ps
       with stock settings.
     - Stage budget, low-threshold clock cells, upper-layer clock nets,
       gates sized for their fanout, macro clock pins on their own leaf
       buffers, a trial tree after the first placement.
     - ``make clock-report-trial`` (the tree-stage report, run in r02, r03
       and r08), the r09 tree trials, and ``make clock-report`` on the final
       layout (r09, r13, r14, r15). Closed in r14 by the ECO's clock-buffer
       sizing on the extracted tree (``flow/clock_size.tcl``): core tree
       279.6-343.3 ps at SS with 63.7 ps of skew, and 281.9-345.4 ps with
       63.5 ps in r15 (r13: 354.1 ps and 65.3 ps; r09: 384.3 ps and 73.9 ps;
       r08: 418.6 ps and 109.2 ps). Open again in r21 (a first build of release 1.3's sources):
       290.3-351.0 ps at SS with 60.7 ps of skew, 1.0 ps over the budget,
       because the ECO's trim and sizing read the base with the clock entry
       and delay-chain nets unannotated (``runs/r21_release13.rst``, Clock
       insertion). A clock-sizing fix round, now in the ECO, took a copy of
       r21's database to 333.5 ps (``runs/r22t_clock_trials.rst``). Closed
       again in r23 (release 1.3's build): that fix round took the core
       tree from 351.0 ps to 281.2-333.8 ps at SS with 52.6 ps of skew
       (220.0-262.2 ps at TT, 186.0-226.5 ps at FF), by ``make
       clock-report`` in the run (``runs/r23_release13.rst``). In r28
       (release 1.5's new layout) the fix round took it from 348.4 ps to
       272.6-333.1 ps at SS with 60.5 ps of skew (``runs/r28_release15.rst``).
   * - R10
     - The egress storage (core_clk) read into dsi_clk registers was not in
       the crossing list; timed as synchronous it fails by about 0.45 ns on
       64 endpoints.
     - Listed as a crossing with set_max_delay -ignore_clock_latency of one
       dsi_clk period and set_false_path -hold; each word is written a core
       cycle before its pointer advances.
     - The crossings and constrained checks of the sign-off runs in r08
       (crossings failed there on scan-chain items only) and r15 (both
       passed); bench run
       ``random`` with seeds 1 and 2 (random clock phases and ready
       patterns).
   * - R11
     - A 330 x 165 um core holds 22,812 um2 of macros and, at 53%, only
       5,840 um2 of cells and taps, against over 7,000 flops.
     - The core is sized from the first scan netlist's area times 1.15 plus
       taps.
     - ``make floorplan-check`` on the placed layout, and the floorplan
       targets of ``make ci-place`` at every landing; first outline in
       r02.
   * - R12
     - A polarity write while te_in is high raises irq_cause[0] if the
       detector registers the level with the polarity applied. A TE edge in
       the cycle of the write can be judged by the wrong polarity.
     - The polarity only selects which difference of te_core and te_level_q
       is an event, so a write raises no event by itself. It is loaded at the
       edge that ends the word's decode cycle D. An edge detected in cycle D
       is judged by the old polarity and one in D+1 by the new. A rejected
       word or te_write 0 leaves it as it is, and the core reset clears it to
       0. The interface specification gives the rules (Configuration word,
       Interrupts, Where requests meet).
     - Bench run ``irq``, its TE polarity steps (23 to 56) on the head's
       RTL: both polarities, a polarity write with te_in high and with it
       low, an edge in the cycle of the write and in the next, te_write in a
       rejected word, bit 34 without te_write, and a core reset while the
       polarity is 1. In ``signoff run signoff/brg.toml --only
       lock,design,bench,coverage,mutants`` at commit 6655ab5 every run
       passes, with 99.19% of lines, 97.98% of branches and 28 of 30 mutants
       caught (19 of 20 in control logic).
   * - R13
     - A te_both write while te_in is high raises irq_cause[0] if te_both
       turns the level into an event. An edge in cycle D of the write, a
       te_write in a rejected word, bit 36 without te_write, or te_in
       toggling through a core reset can leave te_both or irq_cause[0]
       wrong.
     - te_both only widens the set of differences of te_core and te_level_q
       that count, so a write raises no event by itself. It is loaded with
       the polarity at the edge that ends cycle D, an edge in D is judged by
       the old value and one in D+1 by the new, a rejected word or te_write
       0 leaves it, and the core reset clears it. The interface
       specification gives the rules (Configuration word, Interrupts, Where
       requests meet).
     - Bench run ``irq``, its te_both steps (57 to 134), and the config
       run's reserved bits 37, 38 and 95. In ``signoff run
       signoff/brg.toml --only lock,design,bench,coverage,mutants`` on the
       release 1.4 RTL (commit 523f90d) every run passes, with 99.77% of
       lines, 99.14% of branches and 28 of 30 mutants caught (19 of 20 in
       control logic). The layout's patch is compared with this RTL by the
       rtl check of the release 1.4 sign-off, which passed in run r25
       (``runs/r25_release14.rst``).

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 48 48

   * - #
     - finding
     - fix and cover
   * - m1
     - The drain limit leaves 35 core cycles, about four link words.
     - The bench fails on any cycle inside a burst without a word while
       dsi_word_ready is high (every run).
   * - m2
     - The core's bandwidth margin was stated as 28 times; it is 40.
     - Corrected in the plan.
   * - m3
     - A size change while the host holds off lets a late write-back from
       the old size mark a band valid.
     - Each band carries its configuration number; bench run ``config``.
   * - m4
     - te_in high when core reset ends reads as a TE edge.
     - The edge detector starts from the synchronised level; bench run
       ``irq``.
   * - m5
     - A FIFO side returning its Gray pointer to zero changes several bits
       while the reset request is still crossing.
     - Each side holds its pointer until the other acknowledges; bench run
       ``reset_random``.
   * - m6
     - One clock leaf cannot serve a macro and all its channel registers.
     - The hold estimate allows 20 ps of macro-to-register skew at FF;
       ``make hold-area`` reports the result (band buses 2.71% of cell area
       in r08).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 32

   * - #
     - failing case
     - fix
     - covered by
   * - S1
     - The sign-off shift mode holds scan_en at 1, so OpenSTA passes no edge
       through the clock gates and registers behind them are not timed in
       shift. Capture (scan_mode 1, scan_en 0), where the three trees
       exchange data on one clock, is not timed either.
     - An own timing run with scan_mode 1 and scan_en free on the final
       netlist and parasitics at SS, TT and FF, which fails on any setup or
       hold violation or unclocked register. The ECO after routing repairs
       hold under the same constraints.
     - ``make scan-timing`` (``scripts/scan_free_timing.tcl`` with
       ``constraints/brg_scan_free.sdc``) at SS, TT and FF, in
       ``make own-checks``, in runs r05, r08 and r15. On r05 it failed at every
       corner (hold -20.2, -13.2 and -13.8 ps from scan_in ports to the
       first flop of a chain
       behind a gate), and so did sign-off's shift mode on the same paths.
       That report names ``u_egress.storage_q[1018]``, a register behind an
       entry gate, so the sign-off command does time gated registers in
       shift. The case holds for the flow's own OpenSTA runs and for
       capture, which only the own run times. On r08, after the ECO's
       scan-mode round, it passes at SS, TT and FF (hold +30.7, +15.4 and
       +3.9 ps), and on r15 with +21.0, +17.5 and +10.0 ps. In r21 it failed
       on the 40 spare flops, whose clock pins their own group's ties hold
       low; with the script mended to leave those out (commit 25b76d9) it
       passes on r21's database with +31.6, +17.2 and +10.0 ps, and in
       r23's own run, as committed, with +31.6, +17.2 and +9.8 ps, and on
       r28's database (release 1.5) with +32.7, +16.9 and +8.9 ps.
       These figures leave out hold into every synchroniser first stage,
       which ``brg_scan_free.sdc`` cuts. In capture a core_clk first stage
       fed from a pix_clk or dsi_clk flop can take the new value in the same
       pulse, so capture is not timed without violation on those 34 flops;
       ATPG must mask them (integration notes, Scan).

Found in verification
---------------------

The bench work found one ordering that had been reasoned about but never
simulated, which needed no change (V1), and four defects that needed one (V2
to V5).

.. list-table::
   :header-rows: 1
   :widths: 4 34 30 32

   * - #
     - case
     - fix
     - covered by
   * - V1
     - The done report of band P, with its write-back, finishes after Q, the
       next band of P's buffer, has been dropped and its drop reported, and a
       signature RAM word holds tiles of both. The interface specification
       gave the outcome only for a report and a drop in the same cycle.
       Minor, a gap in the specification.
     - The outcome is stated in the interface specification (Where requests
       meet): every tile's stored signature is that of the pixels the panel
       holds, and every tile of Q is sent whole in the next frame. The model
       checks the same rule in every frame.
     - Bench run ``drop``, meeting steps: P's done report from 4 core_clk
       cycles before to 8 after Q's drop report inside the core (port offsets
       -6 to 6, ``tb/meeting_probe.sv``), P in row 1 and Q in row 0, which
       share signature word 1, and a burst start in the cycle of its drop.
   * - V2
     - A done report that lands while the next band of its row is being
       written is not seen by that band's judgement, because the row's stored
       signatures were fetched when the band started and its valid bit is
       read when it completes. With one-band frames the panel keeps a changed
       column for good, and an unchanged band is sent whole. Serious.
     - The band is compared with the signatures stored when it completes: a
       write-back of its row after the fetch shifts into the fetched copy, an
       accepted report's hold register stands in until its write-back ends,
       and valid-bit changes of the last three cycles are applied
       (u_sigstore).
     - Bench run ``drop``, steps 116 to 121 (verification, Done reports and
       the judgement), failing on release 1.4's RTL.
   * - V3
     - A band that completes while an earlier band of its row still waits
       for its done report, in the other buffer or in its own, is judged
       against older signatures than the panel will hold. Serious.
     - Such a band is judged invalid and sent whole (interface
       specification, Tiles, bands and signatures).
     - Bench run ``drop``, steps 122 to 127 (other buffer) and 128 to 133
       (same buffer), failing on release 1.4's RTL.
   * - V4
     - Bands that complete while the core waits for a core reset's flush
       acknowledge are retired unsent, without irq_cause[1], because the
       window retired held bands whenever the egress was closed. Serious.
     - The window retires bands only during a DSI reset's flush
       (egress_flush); in a core reset's wait they are kept, and sent or
       dropped by the usual rule.
     - Bench run ``resets``, steps 26 to 28, failing on release 1.4's RTL.
   * - V5
     - The core_clk crossings into the pix_clk and dsi_clk synchronisers were
       bounded by one destination period (13,468 and 8,000 ps), so a Gray
       pointer that steps every core cycle could be read with mixed bits, and
       the DSI side's restart after a core reset relied on the pointer's
       return to zero arriving with the request's fall. Serious.
     - Every pointer and handshake crossing is bounded by 900 ps, within its
       source period (``constraints/brg_func.sdc``), and the egress write
       pointer returns to zero a cycle before the flush request falls.
     - Sign-off timing of run r28 (the max-delay paths at SS, TT and FF),
       bench run ``resets`` (core reset flushes).
   * - V6
     - A done report of band P accepted in the cycle in which Q, the next
       band of P's buffer and row, is judged starts P's write-back in the
       next cycle, the one that loads Q's signatures into the hold register.
       The write-back then stores Q's signatures and marks the row valid
       while Q's burst is still on the link, and Q's own report clears the
       valid bit, so the next unchanged frame sends the row whole. Serious.
     - A pending write-back starts only in a cycle in which its hold
       register is not loaded and the configuration does not change, as a
       running one is aborted then (u_sigstore).
     - Bench run ``drop``, steps 134 to 151 (P's report swept from 2 cycles
       before to 1 cycle after Q's judgement, both buffers), failing on the
       RTL of commit 45d6eec.
