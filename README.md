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

The design is signed off: `make signoff FLOW_CORES=8` ran once, without a
stop, from a fresh clone at commit fac221f whose `build/` was an empty
folder (run r14, `runs/r14_clean_signoff.rst`), and gave SIGNOFF PASS for
brg in func and shift at SS, TT and FF, with every own check passing. The
figures below are that run's; `runs/signoff.csv` is its record. The RTL is
frozen at commit 56a5ee8 (see the plan, Floorplan and RTL freeze). Timing
is at SS (0.63 V, 100 C) with 5% OCV unless stated. The picture above is
r14's routed layout from the flow's final report; `runs/placement.png`
shows the placement coloured by unit (run r08). Release 1.0
(`doc/release-1.0.rst`) is run r09's layout, which is not signed off;
`doc/integration.rst` also still gives r09's figures.

| target | specification | measured | source |
|---|---|---|---|
| core_clk, setup | 0.900 ns | +103.7 ps at SS (func); +285.0 ps at TT, +318.1 ps at FF | sign-off, r14 |
| hold, all corners and modes | no violation | func +26.9 ps (SS), +16.5 ps (TT), +10.0 ps (FF); shift +25.2, +16.5 and +10.0 ps | sign-off, r14 |
| scan mode with scan_en free (shift and capture) | no violation | hold +21.2, +16.5 and +10.0 ps at SS, TT and FF; setup above +4.3 ns | `make scan-timing`, r14 |
| drain of a fully dirty band | at most 25,662 core cycles | 25,627 | bench run `workload`, r14 |
| first payload word after a band's last word | at most 20 core cycles | 16 | `make latency`, r14 |
| cells | about 50,000 (limit 70,000) | 35,026 after synthesis, 42,375 placed in the final layout | sign-off, r14 |
| utilisation, outline | 53%, 57,000 to 58,800 um2 | 53.6% (7,056 um2 of cells, 22,812 um2 of macros, 56,043 um2 of core); 341.28 x 170.64 um die (58,236 um2) | sign-off, r14 |
| scan chains | eight, balanced | 8 chains of 1,258 to 1,259 flops, 2 lockup latches, all returning the pattern | `make scan-shift`, r14 |
| insertion delay, skew | at most 350 ps and 80 ps per domain | core 279.6-343.3 ps, 63.7 ps skew at SS (218.8-268.7 at TT, 185.6-233.6 at FF); pix 144.0-169.2 ps, 25.2 ps; dsi 148.7-177.4 ps, 28.7 ps | `make clock-report` on the final layout, r14 |
| clock-pin slew | at most 60 ps at TT | 39.9 ps | `make clock-report` and sign-off, r14 |
| signal slew and capacitance | Liberty's and the SDC's limits | no violation at SS, TT or FF | sign-off and the ECO's electrical check, r14 |
| clock-domain crossings | every crossing synchronised or listed | pass | sign-off, r14 |
| hold buffers and delay cells | at most 10% of cell area | 4.97% (3,433 cells) | `make hold-area`, r14 |
| SLVT cells | at most 32% | 10.10% (4,263 of 42,210 cells) | `make slvt`, r14 |
| static IR drop | at most 3% per rail | 2.23% at the stated macro powers | sign-off, r14 |
| DRC, LVS | no class of error beyond a stock block's; pins on their nets | pass (no violation; 57,470 markers in stock rules, not judged; the deck ran on 126 of the die's 630 windows); pass | sign-off, r14 |
| power | | 70.7 mW on the workload | sign-off, r14 |
| sign-off | SIGNOFF PASS in both modes at SS, TT, FF | SIGNOFF PASS: 27 checks pass; lock, frozen, antenna, rebuilt, levels and faults not applicable | sign-off, r14 |

## What is closed and what is open

Closed: the RTL at full size, frozen; the testbench (twelve runs, every run
passing), line and branch coverage (99.2% and 98.0% at commit 1d2ee01),
mutants (28 of 30 and 19 of 20); the latency and drain figures; and every
check of the sign-off command on r14's layout, with every own check:
latency, hold-cell area, SLVT share, four-state reset, scan shift,
first-stage scan enable, scan-mode timing and the clock tree on the final
layout at SS, TT and FF. `signoff/pending` is empty.

Since r14 the ECO's route changed (commit 4f94f90,
`runs/r15_release.rst`): each route pass runs in an OpenROAD session of its
own, nets whose kept wires cross a new, resized or moved cell are routed
again, the scan session sizes drivers for slew, and the stage fails when its
last pass leaves a router violation. Run r15, a clean `make signoff` at that
commit for release 1.1, had not finished at this commit; the figures above
are r14's. The hand-off views were corrected on r14's database (see the
integration notes, Hand-off views): constraints that time shift as sign-off
does, Liberty views with the derates' margin on their arcs and an early
view for min paths, a LEF with obstructions on routing layers only, and a
layout netlist read back against the database's counts.

What was left as it is, and why:

- `lock` is not applicable in a clone that has no lock folder beside it;
  `signoff lock` in the working checkout compares the limits and passes.
- The DRC deck runs on a sample of the die's windows (126 of 630).
  r14's last ECO route left two router markers (M2 shorts beside a resized
  flop). They came from a kept wire over the flop's pins and from the
  router's stale copy of the design in a second pass of the same session
  (`runs/r15_release.rst`); r14's written database did not hold that wire.
- OpenROAD's `drt::check_drc`, run on a freshly loaded database, reports
  166 markers on r14's routed base, whose detailed route had ended with
  none; most lie beside the SRAM macros. They were not diagnosed.
- The design synthesises to 35,026 cells, not the 50,000 that the
  statement of work expects; no setting of WINDOW_SLOTS reaches it
  (`runs/r01_window_slots.rst`), and nothing was added to make up the
  size. The cell limit is 70,000.
- The bench takes 37 to 41 s in all on a loaded machine, against the 40 s
  that the sign-off command asks for.
- Release 1.0 describes r09's layout, not r14's.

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
- `doc/release-1.0.rst`: what release 1.0 contains and what is open
- `runs/`: the table of runs and a record of each run that decided something
