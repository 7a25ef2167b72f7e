# Daydream-BRG

Daydream-BRG is a DSI video-to-command-mode display bridge with partial
self-refresh. It takes 1920 x 1080 at 120 Hz from the display pipeline, keeps
a CRC-32 of every tile of 128 pixels by 4 lines, and sends only the changed
tiles of each frame to a command-mode micro-OLED panel as DSI CASET, PASET and
memory-write packets, so the link idles on static content. It is one flat
block, `brg`, in ASAP7 at 1.11 GHz, with eight 256x256 SRAM macros (two
ping-pong band buffers and the signature store) and two 64x64 two-clock
register files (the ingress FIFO). Release 1.2 adds a setting for panels
whose tearing-effect output is active low, as a functional ECO on release
1.1's layout.

![routed layout](runs/layout.png)

## Targets and results

The figures below come from runs r15 (release 1.1, commit 4f94f90) and r16
(release 1.2, commit ab2ad03).

Release 1.1 (`doc/release-1.1.rst`) is the signed-off block of run r15:
`make signoff FLOW_CORES=8` ran once, without a stop, from a fresh clone at
commit 4f94f90 whose `build/` was an empty folder
(`runs/r15_release.rst`), and gave SIGNOFF PASS for brg in func and shift
at SS, TT and FF, with every own check passing. The sign-off command's
release run on that database, in the working checkout at commit d53d3c8 so
that the locked limits are compared, ended with `SIGNOFF PASS brg: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`.

Release 1.2 (`doc/release-1.2.rst`) adds a tearing-effect polarity setting
(configuration word bits 34 and 35) as a functional ECO on release 1.1's
layout. It is not signed off. Run r16 (`runs/r16_release12.rst`) rebuilt
release 1.1 with `make eco FLOW_CORES=8` in a fresh clone whose `build/`
was an empty folder, byte for byte the layout of r15, and then, with the
clone advanced to commit ab2ad03, ran `make signoff FLOW_CORES=8`, which
redid no stage of release 1.1 and ran the ECO, sign-off and every own
check. Sign-off ended with `SIGNOFF OPEN brg_eco1 (not signed off): 27
passed; open: equiv; not applicable: lock, antenna, rebuilt, levels,
faults, record`, and every own check passed. The equiv check's SAT engine
leaves 33 CRC registers undecided, because the patched synthesis maps
their XOR trees otherwise than release 1.1's; the check's own miter,
collapsed into BDDs (`make equiv-collapse`), proves them equal. That item
stands in `signoff/pending` as a `tool:` row, and the release run in the
working checkout (commit ab2ad03, r16's flow folder) therefore ended with
`SIGNOFF FAIL brg_eco1 (not signed off): 29 passed; failed: equiv; not
applicable: antenna, rebuilt, levels, faults`. `make handoff` on r16's
database passed every read-back. The ECO's layout is the same, byte for
byte, as that of its trial on r15's folder (run r16t).

The RTL of release 1.1 is frozen at commit 56a5ee8 (see the plan,
Floorplan and RTL freeze). Timing is at SS (0.63 V, 100 C) with 5% OCV
unless stated. The picture above is r16's routed layout (release 1.2) from the
flow's final report; `runs/placement.png` shows the placement coloured by unit
(run r08).

| target | specification | release 1.1 (r15) | release 1.2 (r16) | source |
|---|---|---|---|---|
| core_clk, setup | 0.900 ns | +86.3 ps at SS (func); +285.3 ps at TT, +318.4 ps at FF | +59.8 ps at SS; +280.8 ps at TT, +315.2 ps at FF | sign-off |
| hold, all corners and modes | no violation | func +33.1 ps (SS), +17.5 ps (TT), +10.0 ps (FF); shift +24.2, +17.5 and +10.0 ps | func +33.1, +17.5, +10.0 ps; shift +24.3, +17.5, +10.0 ps | sign-off |
| scan mode with scan_en free (shift and capture) | no violation | hold +21.0, +17.5 and +10.0 ps at SS, TT and FF; setup above +4.3 ns | hold +20.4, +17.5 and +10.0 ps; setup above +4.3 ns | `make scan-timing` |
| drain of a fully dirty band | at most 25,662 core cycles | 25,627 | 25,627 | bench run `workload` |
| first payload word after a band's last word | at most 20 core cycles | 16 | 16 | `make latency` |
| cells | about 50,000 (limit 70,000) | 35,026 after synthesis, 42,710 placed | 35,076 after the copy's synthesis, 42,734 placed | sign-off |
| utilisation, outline | 53%, 57,000 to 58,800 um2 | 53.6% (7,091 um2 of cells, 22,812 um2 of macros, 56,043 um2 of core); 341.28 x 170.64 um die (58,236 um2) | 53.6% (7,093 um2 of cells); same outline | sign-off |
| scan chains | eight, balanced | 8 chains of 1,258 to 1,259 flops, 2 lockup latches, all returning the pattern | 8 chains of 1,258 to 1,259 flops (three of 1,259), 2 lockup latches, all returning the pattern | `make scan-shift` |
| insertion delay, skew | at most 350 ps and 80 ps per domain | core 281.9-345.4 ps, 63.5 ps skew at SS (220.8-273.0 at TT, 187.2-237.5 at FF); pix 144.4-169.5 ps, 25.1 ps; dsi 148.7-177.4 ps, 28.8 ps | core 281.9-345.4 ps, 63.5 ps skew at SS (220.8-273.0 at TT, 187.2-237.5 at FF); pix 144.5-169.6 ps, 25.1 ps; dsi 148.7-177.4 ps, 28.8 ps | `make clock-report` on the final layout |
| clock-pin slew | at most 60 ps at TT | 39.9 ps | 39.9 ps | `make clock-report` and sign-off |
| signal slew and capacitance | Liberty's and the SDC's limits | no violation at SS, TT or FF | no violation at SS, TT or FF | sign-off and the ECO's electrical check |
| clock-domain crossings | every crossing synchronised or listed | pass | pass | sign-off |
| hold buffers and delay cells | at most 10% of cell area | 5.42% (3,759 cells) | 5.41% (3,759 cells) | `make hold-area` |
| SLVT cells | at most 32% | 10.03% (4,268 of 42,545 cells) | 10.06% (4,281 of 42,569 cells) | `make slvt` |
| static IR drop | at most 3% per rail | 2.23% at the stated macro powers | 2.23% | sign-off |
| DRC, LVS | no class of error beyond a stock block's; pins on their nets | pass (no violation; 57,687 markers in stock rules, not judged; the deck ran on 126 of the die's 630 windows); pass | pass (57,497 stock markers, not judged); pass | sign-off |
| router violations | none | 0 after the ECO's last route pass | 0 after its one route pass | `make eco`, `make eco1` |
| ECO size | set from the patch: at most 80 cells added, none moved, at most 520 nets routed again | | 64 added, 40 removed, 0 moved, 476 nets routed again | sign-off goals |
| power | | 70.7 mW on the workload | 70.7 mW | sign-off |
| sign-off | SIGNOFF PASS in both modes at SS, TT, FF | SIGNOFF PASS: 27 checks pass | SIGNOFF OPEN: 27 checks pass, equiv open (33 registers undecided, a `tool:` row) | sign-off |

## What is closed and what is open

Closed for release 1.1: the RTL at full size, frozen; the testbench
(twelve runs, every run passing), line and branch coverage (99.2% and
98.0% in the release run), mutants (28 of 30 and 19 of 20); the latency
and drain figures; every check of the sign-off command on r15's layout,
with every own check; and the hand-off views, each read back (see the
release note).

Closed for release 1.2: the RTL, model and bench patches (`eco/eco1/`),
with every bench run passing on the patched copy, coverage 99.2% and 98.0%
and mutants 28 of 30 and 19 of 20 there; the ECO script on release 1.1's
database (`make eco1`); its sign-off configuration with the locked limits,
a `[frozen]` table and goals set from the patch; and, on r16's database,
every sign-off check but equiv and every own check, with `make
equiv-collapse` standing in for equiv, and `make handoff` with every
read-back passing (the pin order is unchanged).

Open:

- Release 1.2 is not signed off. The equiv check leaves 33 CRC registers
  undecided on the ECO database (`signoff/pending`, a `tool:` row); `make
  equiv-collapse` stands in for it and passes, and the rtl check passes.
- r16 is two commands in one folder, `make eco` at commit 7fb4f66 and
  then `make signoff` at commit ab2ad03, not one `make signoff` from an
  empty folder, because the ECO was written while release 1.1 rebuilt.
  Nothing was run by hand in between.
- The router checker's markers on release 1.1 (194 on r15, from a bare
  `drt::check_drc`) all sit on the checker's tile margins, and none is a
  fault in the layout (`runs/r16_router_markers.rst`); no net needed
  routing again. The sign-off DRC deck runs on a sample of the die's
  windows (126 of 630).
- `lock` is not applicable in a clone that has no lock folder beside it;
  `signoff lock` and the release run in the working checkout compare the
  limits.
- Hand-off views: a tool that reads the kit's clock-gate views leaves the
  gated registers untimed in shift, a tool that reads `brg_CORNER.lib`
  without the early view reads output hold better than the database, and
  the Liberty margins were fitted under the constraints' board model only
  (integration notes, Hand-off views).
- The design synthesises to 35,026 cells, not the 50,000 that the
  statement of work expects; no setting of WINDOW_SLOTS reaches it
  (`runs/r01_window_slots.rst`), and nothing was added to make up the
  size. The cell limit is 70,000.
- The bench took 33.4 s in all in release 1.1's release run, and 32.5 s
  and 30.7 s on the patched copy in r16's sign-off and release runs, and up
  to 41 s on a loaded
  machine, against the 40 s that the sign-off command asks for.
- Release 1.0 (`doc/release-1.0.rst`) describes r09's layout and stays as
  it was.

The flow of release 1.1 at the head of the repository is the one that r15
and r16 ran (commit 4f94f90's). The figures of release 1.2 come from r16
at commit ab2ad03, whose ECO scripts are those at the head.

## Using it

Required tools: OpenROAD-flow-scripts with OpenROAD, Yosys (with yosys-abc) and KLayout, GNU patch,
Verilator, Icarus Verilog, Python 3, ImageMagick (`make picture` only), and
the `signoff` command, which is the project's sign-off and is not part of
this repository.

| command | what it does |
|---|---|
| `make test` | the test command: model self-test, `signoff` lock, design, bench, coverage and mutants, the same lock, design and bench checks on release 1.2's patched copy, the flow through global placement with its checks (constraints, macros, supplies, floorplan and scan targets), and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make final`, `make eco` | the flow stages; each stage is redone when its inputs' content changes. `make eco` trims the clock delay chains and sizes the latest branch's clock buffers on the routed tree, repairs the routed database (sizing drivers for slew on the extracted wires), routes only the nets that the repairs changed or whose wires cross a changed cell (every other wire is kept, each pass in a session of its own, failing if the last pass leaves a router violation), writes the final GDS, and repeats repair and route up to three more times while its final extraction has a slew, capacitance or fanout violation, failing after that |
| `make eco1` | release 1.2: the patched copy and its synthesis (`make eco1-src`, `make eco1-synth`), then the functional ECO on release 1.1's final database: the changed cones copied in, dead gates removed, the polarity register scanned and clocked, the new cells legalised with every other cell locked, the changed nets routed with every other wire kept, and setup, hold and slew repaired on the extraction |
| `make signoff` | every stage from a clean checkout to release 1.1's database and release 1.2's ECO, then `signoff run signoff/brg_eco1.toml --record` and every own check on the ECO database; `make signoff-1.1` is release 1.1's sign-off on its own database |
| `make own-checks` | latency, hold-cell area, SLVT share, four-state reset, scan shift, first-stage scan enable, scan-mode timing, the clock tree measured on the final layout at SS, TT and FF, and, for release 1.2, `make equiv-collapse`; `RELEASE=eco` runs them on release 1.1's database |
| `make clock-report-trial` | the clock tree at the tree stage, on placement estimates |
| `make handoff`, `make pins-table` | the hand-off views in `build/handoff/`, each read back, and the pin table `doc/pins_table.rst` |
| `make picture` | the two pictures in `runs/` |

`build/` holds every result; it may be a link to a cache folder.

## Documents

- `doc/plan.rst`: rates, units, layouts, latency and clock budgets, floorplan and RTL freeze
- `doc/interface.rst`: ports, packets, windows, resets and interrupts
- `doc/verification.rst`: the testbench, its runs and the own checks
- `doc/design_review.rst`: review findings and the test or run for each
- `doc/integration.rst`: hand-off views, clocks, pins, power and scan
- `doc/pins_table.rst`: pin, layer and offset of every pin, generated from the final database
- `doc/release-1.2.rst`: release 1.2, the TE polarity ECO, and what is open
- `doc/release-1.1.rst`: what release 1.1 contains and what is open
- `doc/release-1.0.rst`: release 1.0, r09's layout, which was not signed off
- `runs/`: the table of runs and a record of each run that decided something
