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
groups of spare cells allow a late fix in metal only. Release 1.4 adds the
both-edges bit (te_both) and makes it in metal on release 1.3's layout with
eleven of those spares.

![routed layout](runs/layout.png)

The picture is release 1.4's routed layout (run r25). `runs/spares.png`
shows the spare groups on release 1.3's layout, before any was used, and
`runs/eco2_change.png` the region that release 1.4 changed.

## Releases

| release | what it is | state | rebuilt by |
|---|---|---|---|
| 1.4 | te_both as a metal-only change on release 1.3's layout: eleven spares, 31 nets rerouted on M1 to M5, no cell added, removed, moved or resized (`doc/release-1.4.rst`, run r25) | SIGNOFF PASS, every own check passing, release run passing | `make signoff FLOW_CORES=8` at commit e822814 |
| 1.3 | the TE polarity in the RTL, 40 spare cell groups, and release 1.1's flow with the ECO routing only the nets that a change touches and sizing the clock again when the core clock's latest sink is late (`doc/release-1.3.rst`, run r23) | SIGNOFF PASS, every own check passing, release run passing | `make signoff FLOW_CORES=8` at commit 72e1db2 |
| 1.2 | release 1.1's layout with the TE polarity as a functional ECO (`doc/release-1.2.rst`, run r16) | not signed off: equiv leaves 33 CRC registers undecided (a `tool:` row of that release) | `make signoff FLOW_CORES=8` at commit ab2ad03 |
| 1.1 | the signed-off block (`doc/release-1.1.rst`, run r15) | SIGNOFF PASS, every own check passing, release run passing | `make signoff FLOW_CORES=8` at commit 4f94f90 |
| 1.0 | r09's layout (`doc/release-1.0.rst`) | not signed off | `make signoff` at commit ab5d91c |

Each command runs in a fresh clone whose `build/` is an empty folder. At
8 threads release 1.4 took 5 h 25 min: release 1.3's layout and timing ECO
4 h 15 min, and the metal-only change with its sign-off and own checks 71
min. The release run of the sign-off command (`signoff run
signoff/NAME.toml --release`, with `brg_eco2` for release 1.4, `brg` for
1.3 and `brg_eco1` for 1.2) in a checkout that has the locked limits
beside it, `make handoff` and `make pins-table` follow on the same
database. At the head the flow stages always read release 1.3's sources,
which make restores in `build/base` from the head's files and a reverse
patch checked against release 1.3's digests.

## Targets and results

Release 1.4's figures come from run r25 (commit e822814) and its release
run (commit 59be3b5); release 1.3's from run r23 (commit 72e1db2).
Timing is at SS (0.63 V, 100 C) with 5% OCV unless stated.

| target | specification | release 1.3 (r23) | release 1.4 (r25) | source |
|---|---|---|---|---|
| core_clk, setup | 0.900 ns | +128.9 ps at SS (func); +294.4 ps at TT, +334.2 ps at FF | +128.9 ps at SS (func); +294.8 ps at TT, +333.9 ps at FF | sign-off |
| hold, all corners and modes | no violation | func and shift +31.6 ps (SS), +17.2 ps (TT), +9.8 ps (FF) | the same: +31.6, +17.2 and +9.8 ps | sign-off |
| scan mode with scan_en free (shift and capture) | no violation | hold +31.6, +17.2 and +9.8 ps at SS, TT and FF; setup above +4.3 ns | the same | `make scan-timing` |
| drain of a fully dirty band | at most 25,662 core cycles | 25,627 | 25,627 | bench run `workload` |
| first payload word after a band's last word | at most 20 core cycles | 16 | 16 | `make latency` |
| cells | about 50,000 (limit 70,000) | 35,076 after synthesis; 44,014 placed, of which 680 spares (43,334 without them) | 35,087 after synthesis of the release 1.4 RTL; the layout's 44,014 placed cells, no cell added | sign-off |
| spare cells | none in the specification; the plan gives 40 groups, about 1 to 2% of the placed cells | 680 in 40 groups of 17 (1.5% of the placed cells), all passing `make spares` on the final layout | 11 in use as the patch lists them (7 of group ingress1, 4 of status0), 669 left | `make spares`, sign-off |
| metal-only change | base layers, pins, pin order and outline kept; no cell added, removed, moved or resized; at most 40 nets rerouted (the plan, Release 1.4) | | 0 changes in the base layers, pins, pin order, outline and V0, V5 to V9, M6 to M9; 0 cells added, removed, moved or resized; 31 nets rerouted | sign-off (frozen, goals) |
| utilisation, outline | 53%, 57,000 to 58,800 um2 | 53.9% (7,241 um2 of cells with 80 um2 of spares, 22,812 um2 of macros, 56,043 um2 of core); 341.28 x 170.64 um die (58,236 um2) | the same | sign-off |
| scan chains | eight, balanced | 8 chains of 1,258 to 1,259 flops, 2 lockup latches, all returning the pattern; the 40 spare flops on none | 8 chains, four of 1,259 and four of 1,258 flops, all returning the pattern; te_both's spare flop on chain 7, which now returns the complement | `make scan-shift` |
| insertion delay, skew | at most 350 ps and 80 ps per domain | core 281.2-333.8 ps, 52.6 ps skew at SS (220.0-262.2 at TT, 186.0-226.5 at FF); pix 142.8-173.4 ps, 30.6 ps; dsi 150.2-183.4 ps, 33.2 ps | core 281.2-333.8 ps, 52.6 ps skew at SS (220.0-262.2 at TT, 185.9-226.5 at FF); pix and dsi as release 1.3 | `make clock-report` on the final layout |
| clock-pin slew | at most 60 ps at TT | 39.9 ps | 39.9 ps | `make clock-report` and sign-off |
| signal slew and capacitance | Liberty's and the SDC's limits | no violation at SS, TT or FF | no violation at SS, TT or FF | sign-off and the ECO's electrical check |
| clock-domain crossings | every crossing synchronised or listed | pass | pass | sign-off |
| hold buffers and delay cells | at most 10% of cell area | 5.97% (4,226 cells) | 5.97% (4,226 cells; the 11 used spares are not among them) | `make hold-area` |
| SLVT cells | at most 32% | 12.12% (5,305 of 43,769 cells) | 12.12% (5,305 of 43,769 cells) | `make slvt` |
| static IR drop | at most 3% per rail | 2.23% | 2.23% | sign-off |
| DRC, LVS | no class of error beyond a stock block's; pins on their nets | pass (no violation; 57,706 markers in stock rules, not judged; the deck ran on 126 of the die's 630 windows); pass | pass (no violation; 57,705 markers in stock rules, not judged; 126 of 630 windows); pass | sign-off |
| router violations | none | 0 after the ECO's last route pass | 0 after `make eco2`'s route | `make eco`, `make eco2` |
| power |  | 70.6 mW on the workload | 70.6 mW on the workload | sign-off |
| sign-off | SIGNOFF PASS in both modes at SS, TT, FF | SIGNOFF PASS: 27 checks pass; release run SIGNOFF PASS, 29 checks pass (lock and record among them) | SIGNOFF PASS brg_eco2: 28 checks pass; release run SIGNOFF PASS, 30 checks pass (lock and record among them) | sign-off |

## What is closed and what is open

Closed in release 1.4 (run r25):

- The RTL, reference model, bench and interface specification carry
  te_both (commit 523f90d, the new RTL freeze). The bench passes every run,
  with 99.77% line and 99.14% branch coverage and the same mutant
  survivors as before (5, 24 and 108).
- One `make signoff FLOW_CORES=8` from an empty folder rebuilt release 1.3's
  layout from release 1.3's sources (final DEFs of the base and the timing
  ECO byte for byte r23's), applied the logical patch
  `eco/eco2/te_both.patch` with `make eco2` on eleven spares, routed 30 nets
  on M2 to M5 with every other wire kept and 0 router violations, and gave
  `SIGNOFF PASS brg_eco2: 28 passed` with every own check passing
  (`runs/r25_release14.rst`).
- frozen passed all 15 items (base layers, pins, pin order, outline, and
  V0 and V5 to Pad unchanged), and the goals held: 0 cells added, removed,
  moved or resized, and 31 nets rerouted against 40. equiv decided every
  point against release 1.3's synthesis netlist with the same patch, and
  rtl compared the layout with the release 1.4 RTL.
- The new paths have +204.6 ps setup at SS and at least +33.9 ps hold at
  FF, met by the spares and their wires alone. The new register's clock
  arrives 0.3 ps after te_polarity_q's on the same leaf.
- The release run passed with the locked limits compared, `make handoff`
  passed every read-back on r25's database, and `make pins-table` changed
  only the header of `doc/pins_table.rst`, so the pin order is release
  1.1's (`doc/release-1.4.rst`).

Open:

- The timing ECO's first session reads the routed base's SPEF with 297
  clock and entry nets unannotated (their SPEF names clash with instance
  names), so its clock sizing stops early; the fix round makes up for it
  at the cost of about an hour and a half, but the names are not mended.
  No base stage changed in release 1.4, so this waits for the next full
  build.
- Every ECO route pass still sweeps the whole die, 18 to 27 minutes at 8
  threads in the timing ECO and 16.5 minutes for `make eco2`'s 30 nets.
- Hold at FF is +9.8 ps, 0.2 ps under the 10 ps margin that the ECO's hold
  repair aims at (sign-off's limit, no violation, is met).
- Release 1.2 stays not signed off (its note); the equiv check, run again
  with signoff 1.6d, leaves the same 33 registers undecided.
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
- The design synthesises to 35,087 cells, not the 50,000 that the statement
  of work expects; no setting of WINDOW_SLOTS reaches it
  (`runs/r01_window_slots.rst`), and nothing was added to make up the size.
  The 680 spare cells are counted apart and never stand in for logic. The
  cell limit is 70,000.
- Three branches stay uncovered: two argued unreachable and one reachable
  only in a single cycle of a DSI reset (verification, Coverage).
- The rtl check of the sign-off command compares 93 of 32,779 points (CRC
  registers) on 20,000 random cycles rather than by proof, as its note
  says.
- The bench took 36.5 s in the release run and 42.0 s in r25's own
  sign-off, against the 40 s that the sign-off command asks for; it runs
  over that on a loaded machine.
- Mutant 20 (`u_egress.used[0]` inverted) was proved equivalent in r24 and
  r25, but was a survivor in one sign-off of the trial r24t that ran beside
  a flow run. Its proof seems to run out of time under load.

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
