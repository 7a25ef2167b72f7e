# Daydream-BRG

Daydream-BRG is a DSI video-to-command-mode display bridge with partial
self-refresh. It takes 1920 x 1080 at 120 Hz from the display pipeline, keeps
a CRC-32 of every tile of 128 pixels by 4 lines, and sends only the changed
tiles of each frame to a command-mode micro-OLED panel as DSI CASET, PASET and
memory-write packets, so the link idles on static content. It is one flat
block, `brg`, in ASAP7 at 1.11 GHz, with eight 256x256 SRAM macros (two
ping-pong band buffers and the signature store) and two 64x64 two-clock
register files (the ingress FIFO). A configuration bit selects the polarity
of the panel's tearing-effect input, and 40 groups of spare cells allow a
late fix in metal only.

![routed layout](runs/layout.png)

The picture is release 1.2's routed layout (run r16). `runs/spares.png`
shows the spare groups on the placement of trial run r19t.

## Releases

| release | what it is | state | rebuilt by |
|---|---|---|---|
| 1.3 (head) | the TE polarity in the RTL, spare cell groups, and release 1.1's flow with the ECO routing only the nets that a change touches | in progress: not yet built by one clean run | `make signoff FLOW_CORES=8` at the head |
| 1.2 | release 1.1's layout with the TE polarity as a functional ECO (`doc/release-1.2.rst`, run r16) | not signed off: equiv leaves 33 CRC registers undecided (a `tool:` row of that release) | `make signoff FLOW_CORES=8` at commit ab2ad03 |
| 1.1 | the signed-off block (`doc/release-1.1.rst`, run r15) | SIGNOFF PASS, every own check passing, release run passing | `make signoff FLOW_CORES=8` at commit 4f94f90 |
| 1.0 | r09's layout (`doc/release-1.0.rst`) | not signed off | `make signoff` at commit ab5d91c |

Each command runs in a fresh clone whose `build/` is an empty folder and
takes about five hours at 8 threads. The release run of the sign-off
command (`signoff run signoff/brg.toml --release`, `brg_eco1.toml` for
release 1.2) in a checkout that has the locked limits beside it, `make
handoff` and `make pins-table` follow on the same database.

## Targets and results

Release 1.1's figures come from run r15 (commit 4f94f90) and its release
run (commit d53d3c8). Release 1.3 has no figures from a clean run yet. The
third column gives what trial run r19t reached (commit 242d249, before the
ECO's retry; `runs/r19t_release13_trial.rst`), and the head's bench and
latency figures (commits 6655ab5 and 79fee79).
Timing is at SS (0.63 V, 100 C) with 5% OCV unless stated.

| target | specification | release 1.1 (r15) | release 1.3 (trial r19t, not a release run) | source |
|---|---|---|---|---|
| core_clk, setup | 0.900 ns | +86.3 ps at SS (func); +285.3 ps at TT, +318.4 ps at FF | +13.9 ps at SS on the routed base before the ECO (r16: +102.3 ps); the ECO was not finished | sign-off |
| hold, all corners and modes | no violation | func +33.1 ps (SS), +17.5 ps (TT), +10.0 ps (FF); shift +24.2, +17.5 and +10.0 ps | not reached (the ECO repairs hold) | sign-off |
| scan mode with scan_en free (shift and capture) | no violation | hold +21.0, +17.5 and +10.0 ps at SS, TT and FF; setup above +4.3 ns | not reached | `make scan-timing` |
| drain of a fully dirty band | at most 25,662 core cycles | 25,627 | 25,627 (bench on the head's RTL, commit 6655ab5) | bench run `workload` |
| first payload word after a band's last word | at most 20 core cycles | 16 | 16 (`make latency` at the head) | `make latency` |
| cells | about 50,000 (limit 70,000) | 35,026 after synthesis, 42,710 placed | 35,076 after synthesis; placed figure not reached | sign-off |
| spare cells | none in the specification; the plan gives 40 groups, about 1 to 2% of the placed cells | none | 680 in 40 groups of 17, 1.6% of release 1.1's 42,734 placed cells; all pass `scripts/check_spares.tcl` on r19t's placement | `make spares`, sign-off |
| utilisation, outline | 53%, 57,000 to 58,800 um2 | 53.6% (7,091 um2 of cells, 22,812 um2 of macros, 56,043 um2 of core); 341.28 x 170.64 um die (58,236 um2) | 53.5% planned at the floorplan; same outline | sign-off |
| scan chains | eight, balanced | 8 chains of 1,258 to 1,259 flops, 2 lockup latches, all returning the pattern | 8 chains of 1,258 to 1,259 flops (10,067 in all) and 2 lockup latches on the placement; shift not simulated | `make scan-shift` |
| insertion delay, skew | at most 350 ps and 80 ps per domain | core 281.9-345.4 ps, 63.5 ps skew at SS (220.8-273.0 at TT, 187.2-237.5 at FF); pix 144.4-169.5 ps, 25.1 ps; dsi 148.7-177.4 ps, 28.8 ps | not reached (tree stage: core 332.5-385.4 ps at SS on estimates, before the ECO's trim) | `make clock-report` on the final layout |
| clock-pin slew | at most 60 ps at TT | 39.9 ps | not reached | `make clock-report` and sign-off |
| signal slew and capacitance | Liberty's and the SDC's limits | no violation at SS, TT or FF | not reached | sign-off and the ECO's electrical check |
| clock-domain crossings | every crossing synchronised or listed | pass | pass on the routed base (structure, equiv and rtl pass there too) | sign-off |
| hold buffers and delay cells | at most 10% of cell area | 5.42% (3,759 cells) | not reached | `make hold-area` |
| SLVT cells | at most 32% | 10.03% (4,268 of 42,545 cells) | not reached | `make slvt` |
| static IR drop | at most 3% per rail | 2.23% at the stated macro powers | not reached | sign-off |
| DRC, LVS | no class of error beyond a stock block's; pins on their nets | pass (no violation; 57,687 markers in stock rules, not judged; the deck ran on 126 of the die's 630 windows); pass | pass and pass on the routed base, before the ECO | sign-off |
| router violations | none | 0 after the ECO's last route pass | 0 after the main route; the ECO's first pass stopped on DRT-1231 | `make eco` |
| power |  | 70.7 mW on the workload | not reached | sign-off |
| sign-off | SIGNOFF PASS in both modes at SS, TT, FF | SIGNOFF PASS: 27 checks pass | not reached | sign-off |

## What is closed and what is open

Closed for release 1.3, on the head's sources:

- The TE polarity is in the RTL (commit 6655ab5, the new RTL freeze; the
  plan, Floorplan and RTL freeze). The bench passes every run on it, with
  99.77% line and 99.13% branch coverage and mutants 28 of 30 and 19 of 20
  (`signoff run --only lock,design,bench,coverage,mutants` at commit
  79fee79); `make latency` gives 16 cycles against 20.
- Spare cells: the placement stage places 40 groups of 17 standard-Vt cells
  (680 cells) beside the macro pin edges and over the units (the plan,
  Spare cells), and `make spares` and CI's placement check hold their
  count, mix, ties, fixed state and reach. On trial r19t's routed base,
  sign-off's structure, equiv, rtl and crossings checks pass with the
  spares and no entry for them, and its constrained check passes on the
  placed database.
- The timing ECO reopens a kept net only where its wires touch a changed
  cell's pins or obstructions, or its pin access, in place of every kept
  net over a changed cell (runs r17 and r20; not yet through a whole ECO,
  see Open), and reruns a route pass that stops on a pin without an access
  point. Holding kept nets as special wires to speed up the ECO's route
  was tried and left out, because the router does not check corner
  spacing against them (run r18).

Open:

- Release 1.3 has not been built by one clean `make signoff`, so it has no
  sign-off verdict, release run, hand-off views or release note yet. Trial
  r19t (`runs/r19t_release13_trial.rst`, a fresh clone at commit 242d249)
  placed and routed the new sources with the spares, 0 router violations,
  and stopped in the ECO's first route pass on DRT-1231, a pin without an
  access point on a net that the ECO did not touch. The stage now runs
  such a pass again with that pin's nets reopened (commit 5b273f0), and
  that pass, run by hand on r19t's database, routed clean. The rest of the
  ECO, sign-off and the own checks were not reached.
- The ECO's rule with the pin-access clause (commit 36c24b5) has not been
  through a whole ECO: run r20 on release 1.1's database reopened 1,329
  and 353 kept nets, stopped on DRT-1231 in its first pass, and run again
  with the pin's nets reopened routed clean in two passes; its timing and
  fix rounds were not run (`runs/r20_eco_pin_access.rst`). Setup after the ECO is therefore
  unmeasured for release 1.3; at r19t's routed base it was +13.9 ps at SS
  (r16: +102.3 ps), on a signature-store select that the new netlist
  leaves unbuffered, and the ECO's repair raised it to +91.4 ps before its
  route.
- The ECO's route passes still sweep the whole die, 25 to 55 minutes each
  at 8 threads (run r18). A full `make signoff` takes about five hours.
- Release 1.2 stays not signed off (its note); the equiv check, run again
  with signoff 1.6d, leaves the same 33 registers undecided.
- The router checker's markers on release 1.1 (194 on r15) all sit on the
  checker's tile margins (`runs/r16_router_markers.rst`). The sign-off DRC
  deck runs on a sample of the die's windows (126 of 630).
- `lock` is not applicable in a clone that has no lock folder beside it;
  `signoff lock` and the release run in the working checkout compare the
  limits.
- Hand-off views: a tool that reads the kit's clock-gate views leaves the
  gated registers untimed in shift, a tool that reads `brg_CORNER.lib`
  without the early view reads output hold better than the database, and
  the Liberty margins were fitted under the constraints' board model only
  (integration notes, Hand-off views).
- The design synthesises to 35,076 cells, not the 50,000 that the statement
  of work expects; no setting of WINDOW_SLOTS reaches it
  (`runs/r01_window_slots.rst`), and nothing was added to make up the size.
  The 680 spare cells are counted apart and never stand in for logic. The
  cell limit is 70,000.
- Three branches stay uncovered: two argued unreachable and one reachable
  only in a single cycle of a DSI reset (verification, Coverage).
- The bench took 32.5 s at a load near 13 against the 40 s that the
  sign-off command asks for, and up to 41 s has been seen on a loaded
  machine.

## Using it

Required tools: OpenROAD-flow-scripts with OpenROAD, Yosys (with yosys-abc) and KLayout,
Verilator, Icarus Verilog, Python 3, ImageMagick (`make picture` only), and
the `signoff` command, which is the project's sign-off and is not part of
this repository.

| command | what it does |
|---|---|
| `make test` | the test command: model self-test, `signoff` lock, design, bench, coverage and mutants, the flow through global placement with its checks (constraints, macros, supplies, spare groups, floorplan and scan targets), and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make final`, `make eco` | the flow stages; each stage is redone when its inputs' content changes. Placement places the spare groups right after global placement. `make eco` trims the clock delay chains and sizes the latest branch's clock buffers on the routed tree, repairs the routed database (sizing drivers for slew on the extracted wires), routes only the nets that the repairs changed and the kept nets whose wires touch a changed cell or its pin access (every other wire is kept, each pass in a session of its own, a pass that stops on a pin without an access point run again with that pin's nets reopened, failing if the last pass leaves a router violation), writes the final GDS, and repeats repair and route up to three more times while its final extraction has a slew, capacitance or fanout violation, failing after that |
| `make signoff` | every stage from a clean checkout to the ECO's final database, then `signoff run signoff/brg.toml --record` and every own check |
| `make own-checks` | latency, hold-cell area, SLVT share, four-state reset, scan shift, first-stage scan enable, scan-mode timing, the clock tree measured on the final layout at SS, TT and FF, and the spare groups (`make spares`) |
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
- `doc/release-1.2.rst`, `doc/release-1.1.rst`, `doc/release-1.0.rst`: each release, and what it leaves open
- `runs/`: the table of runs and a record of each run that decided something
