# Daydream-BRG

Daydream-BRG is a DSI video-to-command-mode display bridge with partial
self-refresh. It takes 1920 x 1080 at 120 Hz from the display pipeline, keeps
a CRC-32 of every tile of 128 pixels by 4 lines, and sends only the changed
tiles of each frame to a command-mode micro-OLED panel as DSI CASET, PASET and
memory-write packets, so the link idles on static content. It is one flat
block, `brg`, in ASAP7 at 1.11 GHz, with eight 256x256 SRAM macros (two
ping-pong band buffers and the signature store) and two 64x64 two-clock
register files (the ingress FIFO). Configuration bits select the polarity
of the panel's tearing-effect input or take both of its edges, and 40
groups of spare cells allow a late fix in metal only. Release 1.5 is a new
layout from the RTL: it mends the dirty-tile judgement against done reports,
the start of a signature write-back, and the bands that complete in a core
reset's flush wait, bounds the clock crossings, and holds te_both in its own
logic with every spare unused.

![routed layout](runs/layout.png)

The picture is release 1.5's routed layout (run r28). `runs/spares.png`
shows its spare groups and `runs/placement.png` its placement by unit.

## Releases

| release | what it is | state | rebuilt by |
|---|---|---|---|
| 1.5 | a new layout from the RTL of commit dea5ddf with the judgement, write-back, flush-wait and crossing mends (`doc/release-1.5.rst`, run r28) | SIGNOFF PASS in run r29's own sign-off at commit e17fa86 with every own check passing, and in the release runs at commits 9796c16 and 8ededbe (29 passed); r28's own sign-off failed crossings on a stale name and its four-state reset check failed to build, both mended in 9796c16 | `make signoff FLOW_CORES=12` at commit e17fa86 (run r29, the same figures as r28 at dea5ddf) |
| 1.4 | te_both as a metal-only change on release 1.3's layout: eleven spares, 31 nets rerouted on M1 to M5, no cell added, removed, moved or resized (`doc/release-1.4.rst`, run r25) | SIGNOFF PASS, every own check passing, release run passing | `make signoff FLOW_CORES=8` at commit e822814 |
| 1.3 | the TE polarity in the RTL, 40 spare cell groups, and release 1.1's flow with the ECO routing only the nets that a change touches and sizing the clock again when the core clock's latest sink is late (`doc/release-1.3.rst`, run r23) | SIGNOFF PASS, every own check passing, release run passing | `make signoff FLOW_CORES=8` at commit 72e1db2 |
| 1.2 | release 1.1's layout with the TE polarity as a functional ECO (`doc/release-1.2.rst`, run r16) | not signed off: equiv leaves 33 CRC registers undecided (a `tool:` row of that release) | `make signoff FLOW_CORES=8` at commit ab2ad03 |
| 1.1 | the signed-off block (`doc/release-1.1.rst`, run r15) | SIGNOFF PASS, every own check passing, release run passing | `make signoff FLOW_CORES=8` at commit 4f94f90 |
| 1.0 | r09's layout (`doc/release-1.0.rst`) | not signed off | `make signoff` at commit ab5d91c |

Each command runs in a fresh clone whose `build/` is an empty folder. At
12 threads release 1.5 took 3 h 11 min: 50 min to the routed base, 1 h 44
min for the timing ECO with one fix round, 37 min for the sign-off and the
own checks. The release run of the sign-off command (`signoff run
signoff/brg.toml --release`) in a checkout that has the locked limits
beside it, `make handoff` and `make pins-table` follow on the same
database. Release 1.4's metal-only stage (`flow/eco2.mk`,
`flow/eco2*.tcl`, `eco/eco2/`, `scripts/base_*.sh`, `scripts/eco2_*` and
`signoff/brg_eco2.toml`) stays in the tree but is outside the build and
CI; `make signoff` at commit e822814 runs it.

## Targets and results

Release 1.5's figures come from run r28 (commit dea5ddf) and its release
run at commit 9796c16, and run r29 (commit e17fa86) and its release run at
commit 8ededbe gave every one of them again; release 1.4's come from run r25
(commit e822814).
Timing is at SS (0.63 V, 100 C) with 5% OCV unless stated.

| target | specification | release 1.4 (r25) | release 1.5 (r28) | source |
|---|---|---|---|---|
| core_clk, setup | 0.900 ns | +128.9 ps at SS (func); +294.8 ps at TT, +333.9 ps at FF | +4.3 ps at SS (func); +251.5 ps at TT, +332.6 ps at FF | sign-off |
| hold, all corners and modes | no violation | func and shift +31.6 ps (SS), +17.2 ps (TT), +9.8 ps (FF) | func +32.7 (SS), +16.9 (TT), +9.7 ps (FF); shift the same but +8.9 ps at FF | sign-off |
| scan mode with scan_en free (shift and capture) | no violation | hold +31.6, +17.2 and +9.8 ps at SS, TT and FF; setup above +4.3 ns | no violation with the 34 synchroniser first stages masked, as ATPG must mask them (integration notes, Scan): hold +32.7, +16.9 and +8.9 ps at SS, TT and FF; setup above +4.4 ns | `make scan-timing` |
| drain of a fully dirty band | at most 25,662 core cycles | 25,627 | 25,627 | bench run `workload` |
| first payload word after a band's last word | at most 20 core cycles | 16 | 16 | `make latency` |
| crossings' latency | pixel word to band buffer at most 1 pix_clk + 9 core_clk; egress write to an idle DSI port at most 1 core_clk + 3 dsi_clk (interface specification) | | 1 pix_clk + 7 to 9 core_clk; 1 core_clk + 2.01 to 2.98 dsi_clk | `make latency` |
| cells | about 50,000 (limit 70,000) | 35,087 after synthesis; the layout's 44,014 placed cells | 37,216 after synthesis (34,890 without buffers and ties); 45,888 placed, of which 680 spares | sign-off |
| spare cells | none in the specification; the plan gives 40 groups, about 1 to 2% of the placed cells | 11 in use as the patch lists them, 669 left | 680 in 40 groups of 17 (1.5% of the placed cells), none in use, all passing `make spares` | `make spares`, sign-off |
| utilisation, outline | 53%, 57,000 to 58,800 um2 | 53.9% planned; 341.28 x 170.64 um die (58,236 um2) | 53.9% planned, 54.2% final (7,417 um2 of cells, 22,812 um2 of macros, 56,043 um2 of core); 341.28 x 170.64 um die (58,236 um2) | sign-off |
| scan chains | eight, balanced | 8 chains, four of 1,259 and four of 1,258 flops | 8 chains, two of 1,260 and six of 1,259 flops, 2 lockup latches, all returning the pattern | `make scan-shift` |
| insertion delay, skew | at most 350 ps and 80 ps per domain | core 281.2-333.8 ps, 52.6 ps skew at SS | core 272.6-333.1 ps, 60.5 ps skew at SS (212.4-266.3 at TT, 179.9-230.7 at FF); pix 145.9-173.6 ps, 27.7 ps; dsi 163.9-191.9 ps, 28.0 ps | `make clock-report` on the final layout |
| clock-pin slew | at most 60 ps at TT | 39.9 ps | 48.5 ps | `make clock-report` and sign-off |
| signal slew and capacitance | Liberty's and the SDC's limits | no violation at SS, TT or FF | no violation at SS, TT or FF (worst slew 319.9 of 320 ps at SS) | sign-off and the ECO's electrical check |
| clock-domain crossings | every crossing synchronised or listed | pass | pass, with every core_clk pointer and handshake crossing into pix_clk and dsi_clk bounded by 900 ps | sign-off |
| hold buffers and delay cells | at most 10% of cell area | 5.97% (4,226 cells) | 6.04% (4,384 cells) | `make hold-area` |
| SLVT cells | at most 32% | 12.12% (5,305 of 43,769 cells) | 11.59% (5,292 of 45,643 cells) | `make slvt` |
| static IR drop | at most 3% per rail | 2.23% | 2.22% (VDD), 1.78% (VSS) | sign-off |
| DRC, LVS | no class of error beyond a stock block's; pins on their nets | pass (57,705 markers in stock rules, not judged; 126 of 630 windows); pass | pass (no violation; 55,145 markers in stock rules, not judged; 126 of 630 windows); pass | sign-off |
| router violations | none | 0 after `make eco2`'s route | 0 after the ECO's last route pass | `make eco` |
| power |  | 70.6 mW on the workload | 70.7 mW on the workload | sign-off |
| sign-off | SIGNOFF PASS in both modes at SS, TT, FF | SIGNOFF PASS brg_eco2: 28 checks pass; release run SIGNOFF PASS, 30 checks pass | release runs at 9796c16 and 8ededbe SIGNOFF PASS brg: 29 checks pass (lock and record among them) | sign-off |

## What is closed and what is open

Closed in release 1.5 (run r28, release run at commit 9796c16):

- The RTL mends the dirty-tile judgement: a band is compared with the
  signatures stored when it completes, and a band whose row still waits
  for a done report is sent whole. A signature write-back starts only
  while its hold register still holds the reported band, so a report that
  meets the next band's judgement no longer stores that band early. Bands
  that complete during a core reset's flush wait are kept and sent or
  dropped by the usual rule. The bench has a test for each that fails on
  the RTL before the mend (verification, Done reports and the judgement).
- Every core_clk pointer and handshake crossing into pix_clk and dsi_clk
  is bounded by 900 ps, and `make latency` bounds the two crossings'
  latency as the interface specification states them.
- One `make signoff FLOW_CORES=12` from an empty folder built the layout
  at the release 1.1 outline with 0 overflow, 0 router violations and
  every own check but the four-state reset passing; the release run at
  commit 9796c16 on that database gave `SIGNOFF PASS brg: 29 passed` with
  the locked limits compared, and `make own-checks` there passed every
  check, the four-state reset among them (`runs/r28_release15.rst`).
- `make handoff` and `make pins-table` on r28's database: the pin order is
  release 1.1's (`doc/release-1.5.rst`).

Closed after release 1.5, with no change to the RTL or the layout:

- Run r29, one `make signoff FLOW_CORES=12` from an empty folder at
  commit e17fa86 (the flow's inputs of 9796c16), passed its own sign-off
  (`SIGNOFF PASS brg: 27 passed`) and every own check, with every recorded
  figure equal to r28's. The release run at commit 8ededbe on r29's
  database gave `SIGNOFF PASS brg: 29 passed` (`runs/r29_rebuild.rst`).

- From commit 04b3a8c the bench fills the ingress FIFO: the irq run's
  overflow steps run core_clk at 10 ns for two frames and check irq_cause[3]
  and irq against the model, with the enable clear and set and through the
  clears (verification, Ingress FIFO overflow). A pixel-side overflow
  toggle that never flips fails the irq run at step 135, and the other
  eleven runs pass on it. The release run at 8ededbe ran the steps on the
  synthesis and final netlists too, and they passed.

Open:

- Setup at SS is met by 4.3 ps. The worst path, from u_pack.write_valid to
  u_band_buffer.u_band0_bank2.address_q[4], runs through eight BUFx4 that
  the ECO's slew repair stacked at one driver (about 270 ps), because each
  repair step buffers the same driver while the slow pins lie at the far
  end of its wire. The repair is not mended.
- The timing ECO's first session reads the routed base's SPEF with clock
  delay and entry nets unannotated (their SPEF names clash with instance
  names), so its clock sizing misjudges the routed tree and a fix round of
  about 50 minutes follows. The names are not mended.
- Every ECO route pass still sweeps the whole die.
- Hold at FF is +8.9 ps in shift and +9.7 ps in func, under the 10 ps
  margin that the ECO's hold repair aims at (sign-off's limit, no
  violation, is met).
- The chain-7 crossing entry names the flop that the placement stitches
  last (u_dsi_reset_sync.sync_q in r28 and r29), so a placement change
  can make it stale, as it did in r28's own sign-off.
- Scan capture is timed with the 34 synchroniser first stages masked; a
  capture into them is not timed and must be masked by ATPG.
- Release 1.2 stays not signed off (its note).
- The sign-off DRC deck runs on a sample of the die's windows (126 of
  630).
- `lock` is not applicable in a clone that has no lock folder beside it;
  `signoff lock` and the release run in the working checkout compare the
  limits.
- Hand-off views: a tool that reads the kit's clock-gate views leaves the
  gated registers untimed in shift, a tool that reads `brg_CORNER.lib`
  without the early view reads output hold better than the database, and
  the Liberty margins were fitted under the constraints' board model only
  (integration notes, Hand-off views).
- The design synthesises to 37,216 cells, not the 50,000 that the statement
  of work expects; no setting of WINDOW_SLOTS reaches it
  (`runs/r01_window_slots.rst`), and nothing was added to make up the size.
  The 680 spare cells are counted apart and never stand in for logic. The
  cell limit is 70,000.
- Two branches stay uncovered: one argued unreachable and one reachable
  only in a single cycle of a DSI reset (verification, Coverage).
- irq_cause[3] reports each word lost to a full ingress FIFO as a change of
  level. With core_clk slower than pix_clk, or stopped, two lost words can
  cancel, so an even number of them can go unreported (interface
  specification, Pixel port). A scratch run at 20 ns lost 278 words in a
  frame and reported 148. The RTL is unchanged, and the bench runs the
  overflow only at 10 ns, where every lost word shows.
- The rtl check of the sign-off command compares 94 of 32,797 points (CRC
  registers) on 20,000 random cycles rather than by proof, as its note
  says.
- The bench's runs took 42 s of CPU time in the release run at 8ededbe,
  over the sign-off bench check's budget of 40 s, which the check notes
  without failing; the figure moves with the machine's load by several
  seconds (verification, Runs).
- The report-meeting steps of the bench aim at the judgement cycle by a
  fixed offset; a change of the pipeline's latency by more than about two
  cycles could move the sweep off it without a failure.
- Mutant 20 (`u_egress.used[0]` inverted) was caught in r28's own
  sign-off but survived in the release run, which ran beside the own
  checks and the hand-off; its proof seems to run out of time under load.
  The other survivors are 5, 24 and 107, as before.

## Using it

Required tools: OpenROAD-flow-scripts with OpenROAD, Yosys (with yosys-abc) and KLayout,
Verilator, Icarus Verilog, Python 3, ImageMagick (`make picture` only), and
the `signoff` command, which is the project's sign-off and is not part of
this repository.

| command | what it does |
|---|---|
| `make test` | the test command: model self-test, `signoff` lock, design, bench, coverage and mutants on the RTL (`signoff/brg.toml`), the flow through global placement with its checks (constraints, macros, supplies, spare groups, floorplan and scan targets), and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make final`, `make eco` | the flow stages; each stage is redone when its inputs' content changes. Placement places the spare groups right after global placement. `make eco` trims the clock delay chains and sizes the latest branch's clock buffers on the routed tree, repairs the routed database (sizing drivers for slew on the extracted wires), routes only the nets that the repairs changed and the kept nets whose wires touch a changed cell or its pin access (every other wire is kept, each pass in a session of its own, a pass that stops on a pin without an access point run again with that pin's nets reopened, failing if the last pass leaves a router violation), writes the final GDS, and repeats repair and route up to three more times while its final extraction has a slew, capacitance or fanout violation or core_clk's latest sink at SS is over 340 ps (such a round sizes the clock buffers again), failing after that |
| `make signoff` | every stage from a clean checkout to the timing ECO's final database, then `signoff run signoff/brg.toml --record` and every own check on that database |
| `make own-checks` | latency, hold-cell area, SLVT share, four-state reset, scan shift, first-stage scan enable, scan-mode timing, the clock tree measured on the final layout at SS, TT and FF, and the spare groups (`make spares`), on the timing ECO's final database unless `FINAL` names another |
| `make clock-report-trial` | the clock tree at the tree stage, on placement estimates |
| `make handoff`, `make pins-table` | the hand-off views in `build/handoff/`, each read back, and the pin table `doc/pins_table.rst` |
| `make picture` | the three pictures in `runs/` |

`build/` holds every result; it may be a link to a cache folder.

## Documents

- `doc/plan.rst`: rates, units, layouts, latency and clock budgets, floorplan and RTL freeze, spare cells
- `doc/interface.rst`: ports, packets, windows, resets and interrupts
- `doc/verification.rst`: the testbench, its runs and the own checks
- `doc/design_review.rst`: review findings and the test or run for each
- `doc/integration.rst`: hand-off views, clocks, pins, power, scan and spare cells
- `doc/pins_table.rst`: pin, layer and offset of every pin, generated from the final database
- `doc/release-1.5.rst`, `doc/release-1.4.rst`, `doc/release-1.3.rst`, `doc/release-1.2.rst`, `doc/release-1.1.rst`, `doc/release-1.0.rst`: each release, and what it leaves open
- `runs/`: the table of runs and a record of each run that decided something
