# Daydream-BRG

Daydream-BRG is a DSI video-to-command-mode display bridge with partial
self-refresh. It takes 1920 x 1080 at 120 Hz from the display pipeline, keeps
a CRC-32 of every tile of 128 pixels by 4 lines, and sends only the changed
tiles of each frame to a command-mode micro-OLED panel as DSI CASET, PASET and
memory-write packets, so the link idles on static content. It is one flat
block, `brg`, in ASAP7 at 1.11 GHz, with eight 256x256 SRAM macros (two
ping-pong band buffers and the signature store) and two 64x64 two-clock
register files (the ingress FIFO).

![routed layout](runs/layout.png)

## Targets and results

Release 1.1 (`doc/release-1.1.rst`) is the signed-off block of run r15:
`make signoff FLOW_CORES=8` ran once, without a stop, from a fresh clone at
commit 4f94f90 whose `build/` was an empty folder
(`runs/r15_release.rst`), and gave SIGNOFF PASS for brg in func and shift
at SS, TT and FF, with every own check passing. The figures below are that
run's; `runs/signoff.csv` is its record. The sign-off command's release
run on that database (`signoff run signoff/brg.toml --release`), in the
working checkout at commit d53d3c8 so that the locked limits are compared,
ended with `SIGNOFF PASS brg: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`. The RTL is frozen at commit
56a5ee8 (see the plan, Floorplan and RTL freeze). Timing is at SS (0.63 V,
100 C) with 5% OCV unless stated. The picture above is r15's routed layout
from the flow's final report; `runs/placement.png` shows the placement
coloured by unit (run r08).

| target | specification | measured | source |
|---|---|---|---|
| core_clk, setup | 0.900 ns | +86.3 ps at SS (func); +285.3 ps at TT, +318.4 ps at FF | sign-off, r15 |
| hold, all corners and modes | no violation | func +33.1 ps (SS), +17.5 ps (TT), +10.0 ps (FF); shift +24.2, +17.5 and +10.0 ps | sign-off, r15 |
| scan mode with scan_en free (shift and capture) | no violation | hold +21.0, +17.5 and +10.0 ps at SS, TT and FF; setup above +4.3 ns | `make scan-timing`, r15 |
| drain of a fully dirty band | at most 25,662 core cycles | 25,627 | bench run `workload`, r15 |
| first payload word after a band's last word | at most 20 core cycles | 16 | `make latency`, r15 |
| cells | about 50,000 (limit 70,000) | 35,026 after synthesis, 42,710 placed in the final layout | sign-off, r15 |
| utilisation, outline | 53%, 57,000 to 58,800 um2 | 53.6% (7,091 um2 of cells, 22,812 um2 of macros, 56,043 um2 of core); 341.28 x 170.64 um die (58,236 um2) | sign-off, r15 |
| scan chains | eight, balanced | 8 chains of 1,258 to 1,259 flops, 2 lockup latches, all returning the pattern | `make scan-shift`, r15 |
| insertion delay, skew | at most 350 ps and 80 ps per domain | core 281.9-345.4 ps, 63.5 ps skew at SS (220.8-273.0 at TT, 187.2-237.5 at FF); pix 144.4-169.5 ps, 25.1 ps; dsi 148.7-177.4 ps, 28.8 ps | `make clock-report` on the final layout, r15 |
| clock-pin slew | at most 60 ps at TT | 39.9 ps | `make clock-report` and sign-off, r15 |
| signal slew and capacitance | Liberty's and the SDC's limits | no violation at SS, TT or FF | sign-off and the ECO's electrical check, r15 |
| clock-domain crossings | every crossing synchronised or listed | pass | sign-off, r15 |
| hold buffers and delay cells | at most 10% of cell area | 5.42% (3,759 cells) | `make hold-area`, r15 |
| SLVT cells | at most 32% | 10.03% (4,268 of 42,545 cells) | `make slvt`, r15 |
| static IR drop | at most 3% per rail | 2.23% at the stated macro powers | sign-off, r15 |
| DRC, LVS | no class of error beyond a stock block's; pins on their nets | pass (no violation; 57,687 markers in stock rules, not judged; the deck ran on 126 of the die's 630 windows); pass | sign-off, r15 |
| router violations | none | 0 after the ECO's last route pass | `make eco`, r15 |
| power | | 70.7 mW on the workload | sign-off, r15 |
| sign-off | SIGNOFF PASS in both modes at SS, TT, FF | SIGNOFF PASS: 27 checks pass; lock, frozen, antenna, rebuilt, levels and faults not applicable | sign-off, r15 |

## What is closed and what is open

Closed: the RTL at full size, frozen; the testbench (twelve runs, every run
passing, with the drop run now placing a band's late done report from 4
cycles before to 8 cycles after the drop of the next band of its buffer),
line and branch coverage (99.2% and 98.0% in the release run), mutants (28
of 30 and 19 of 20); the latency and drain figures; every check of the
sign-off command on r15's layout, with every own check: latency, hold-cell
area, SLVT share, four-state reset, scan shift, first-stage scan enable,
scan-mode timing and the clock tree on the final layout at SS, TT and FF;
and the hand-off views, each read back (see the release note).
`signoff/pending` is empty.

What was left as it is, and why:

- `lock` is not applicable in a clone that has no lock folder beside it;
  `signoff lock` and the release run in the working checkout compare the
  limits.
- The DRC deck runs on a sample of the die's windows (126 of 630).
- OpenROAD's `drt::check_drc`, run on a freshly loaded database, reports
  166 markers on r14's routed base, whose detailed route had ended with
  none; most lie beside the SRAM macros. They were not diagnosed, and the
  check was not run on r15.
- The ECO took three rounds in r15. Round 0 routed 3,522 kept nets again
  because their wires crossed changed cells, and left 10 slew pins at SS
  (r14: 2); the two were not linked net by net.
- Hand-off views: a tool that reads the kit's clock-gate views leaves the
  gated registers untimed in shift, a tool that reads `brg_CORNER.lib`
  without the early view reads output hold better than the database, and
  the Liberty margins were fitted under the constraints' board model only
  (integration notes, Hand-off views).
- The design synthesises to 35,026 cells, not the 50,000 that the
  statement of work expects; no setting of WINDOW_SLOTS reaches it
  (`runs/r01_window_slots.rst`), and nothing was added to make up the
  size. The cell limit is 70,000.
- The bench took 33.4 s in all in the release run, but 37 to 41 s on a
  loaded machine, against the 40 s that the sign-off command asks for.
- The sign-off run of r15 in its clone ran the bench of commit 4f94f90;
  the drop run's new cases ran on the RTL and on r15's netlists in the
  release run in the working checkout.
- Release 1.0 (`doc/release-1.0.rst`) describes r09's layout and stays as
  it was.

The flow at the head of the repository is the one that r15 ran (commit
4f94f90); later commits change only tests, hand-off scripts, documents and
run records.

## Using it

Required tools: OpenROAD-flow-scripts with OpenROAD, Yosys and KLayout,
Verilator, Icarus Verilog, Python 3, ImageMagick (`make picture` only), and
the `signoff` command, which is the project's sign-off and is not part of
this repository.

| command | what it does |
|---|---|
| `make test` | the test command: model self-test, `signoff` lock, design, bench, coverage and mutants, the flow through global placement with its checks (constraints, macros, supplies, floorplan and scan targets), and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make final`, `make eco` | the flow stages; each stage is redone when its inputs' content changes. `make eco` trims the clock delay chains and sizes the latest branch's clock buffers on the routed tree, repairs the routed database (sizing drivers for slew on the extracted wires), routes only the nets that the repairs changed or whose wires cross a changed cell (every other wire is kept, each pass in a session of its own, failing if the last pass leaves a router violation), writes the final GDS, and repeats repair and route up to three more times while its final extraction has a slew, capacitance or fanout violation, failing after that |
| `make signoff` | every stage from a clean checkout to the ECO's GDS, then `signoff run signoff/brg.toml --record` and every own check |
| `make own-checks` | latency, hold-cell area, SLVT share, four-state reset, scan shift, first-stage scan enable, scan-mode timing, and the clock tree measured on the final layout at SS, TT and FF |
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
- `doc/release-1.1.rst`: what release 1.1 contains and what is open
- `doc/release-1.0.rst`: release 1.0, r09's layout, which was not signed off
- `runs/`: the table of runs and a record of each run that decided something
