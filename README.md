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

Release 1.0 (`doc/release-1.0.rst`) is this layout. It is not signed off.

The RTL is frozen at commit 56a5ee8 (see the plan, Floorplan and RTL
freeze). The layout figures come from run r09: `make signoff FLOW_CORES=8`
at commit ab5d91c in a fresh clone whose `build/` was an empty folder. It
ran every flow stage and the ECO stage, which stopped on its own
electrical check after its second repair and route; `signoff run
signoff/brg.toml -j 10 --record` (both modes, SS, TT and FF) and `make -k
own-checks` were then run by hand on that database. Timing is at SS
(0.63 V, 100 C) with 5% OCV unless stated. The picture above is r09's
routed layout from the flow's final report; `runs/placement.png` shows the
placement coloured by unit (run r08).

| target | specification | measured | source |
|---|---|---|---|
| core_clk, setup | 0.900 ns | +99.2 ps at SS (func); +289.7 ps at TT, +320.4 ps at FF | sign-off, r09 |
| hold, all corners and modes | no violation | +27.7 ps (SS), +12.8 ps (TT), +4.6 ps (FF), func and shift | sign-off, r09 |
| scan mode with scan_en free (shift and capture) | no violation | hold +27.7, +12.8 and +4.6 ps at SS, TT and FF; setup above +4.3 ns | `make scan-timing`, r09 |
| drain of a fully dirty band | at most 25,662 core cycles | 25,627 | bench run `workload` |
| first payload word after a band's last word | at most 20 core cycles | 16 | `make latency` |
| cells | about 50,000 (limit 70,000) | 35,026 after synthesis, 42,386 in the final layout | sign-off, r09 |
| utilisation, outline | 53%, 57,000 to 58,800 um2 | 53.3% (7,053 um2 of cells, 22,812 um2 of macros, 56,043 um2 of core); 341.28 x 170.64 um die (58,236 um2) | sign-off, r09 |
| scan chains | eight, balanced | 8 chains of 1,258 to 1,259 flops, 2 lockup latches, all returning the pattern | `make scan-shift`, r09 |
| insertion delay, skew | at most 350 ps and 80 ps per domain | core 310.4-384.3 ps, 73.9 ps skew at SS (241.7-302.2 at TT, 203.9-262.2 at FF); pix 144.7-169.8 ps, 25.1 ps; dsi 150.9-179.7 ps, 28.8 ps | `make clock-report` on the final layout, r09 |
| clock-pin slew | at most 60 ps at TT | 40.0 ps | `make clock-report` and sign-off, r09 |
| signal slew and capacitance | Liberty's and the SDC's limits | 36 pins over 320 ps at SS, 2 at TT, none at FF; capacitance within limits | sign-off, r09 |
| clock-domain crossings | every crossing synchronised or listed | pass, chains no longer end or change domain after a first stage | sign-off, r09 |
| hold buffers and delay cells | at most 10% of cell area | 4.81% (3,321 cells: 3.32% band buses, 0.15% ingress FIFO, 0.82% scan-in, 0.51% other) | `make hold-area`, r09 |
| SLVT cells | at most 32% | 10.15% | `make slvt`, r09 |
| static IR drop | at most 3% per rail | 2.23% (15.6 mV) at the stated macro powers | sign-off, r09 |
| DRC, LVS | no class of error beyond a stock block's; pins on their nets | pass (no violation; 56,724 markers in stock rules, not judged); pass | sign-off, r09 |
| power | | 70.7 mW on the workload, 65.6 mW of it the macros' stated power | sign-off, r09 |
| sign-off | SIGNOFF PASS in both modes at SS, TT, FF | SIGNOFF FAIL: 24 checks pass, electrical is open, and crossings and clocks failed only because `signoff/pending` still listed their r08 items, which now pass (those rows are removed) | sign-off, r09 |

## What is closed and what is open

The design is routed, with GDS, and has been through a whole sign-off run
on that layout in both modes at SS, TT and FF. It is not signed off.

`make signoff` did not reach the sign-off command in r09, because the ECO
stage stopped on its own electrical check (36 slew violations at SS); the
record is `runs/r09_clean_signoff.rst`, and `runs/signoff.csv` is from the
sign-off run made by hand on that database.

Closed: the RTL at full size, frozen; the testbench (twelve runs, every run
passing), line and branch coverage (99.2% and 97.7%), mutants (28 of 30
and 19 of 20); the
latency and drain figures; setup and hold in both modes at every corner,
and in scan mode with scan_en free; clock-domain crossings, clock-pin slew,
skew in every domain, routing, DRC, LVS, IR drop, power, equivalence,
gate-level simulation and the constraint checks of the sign-off command;
hold-cell area, SLVT share, four-state reset, scan shift and the
first-stage scan-enable proof.

Open, and listed in `signoff/pending`:

- electrical: 36 pins over the 320 ps slew limit at SS and 2 at TT (none
  at FF) in r09, on read-register and write-register nets in the SRAM
  channels, because every ECO repair was followed by a new route of every
  net. The ECO now routes only the nets that its repairs changed and keeps
  every other wire (`runs/r11_incremental_eco.rst`). In run r13 its first
  round left 7 pins over at SS (worst `place4131/A` at 337.4 ps, from a
  sign-off run on that round's database), and its next round was running
  when this was written;
- the core tree's insertion delay, 384.3 ps at SS on the final layout
  against 350 ps (skew 73.9 ps, and TT and FF within limits). Three
  attempts missed it (r08, r09 and the r09 tree trials, best 363.1 ps at the
  tree stage). The latest sinks sit behind delay chains that were sized on
  placement estimates; the ECO now trims those chains on the routed tree
  (`flow/clock_trim.tcl`, r10), which has not been through a full run.

The flow at the head of the repository differs from r09's commit in the
ECO stage only: the chain trim, and a route of the changed nets that keeps
every other wire, in passes, with extraction in sessions of its own.

The design synthesises to 35,026 cells, not the 50,000 that the
statement of work expects; no setting of WINDOW_SLOTS reaches it
(`runs/r01_window_slots.rst`), and nothing was added to make up the size.
The cell limit is 70,000.

## Using it

Required tools: OpenROAD-flow-scripts with OpenROAD, Yosys and KLayout,
Verilator, Icarus Verilog, Python 3, ImageMagick (`make picture` only), and
the `signoff` command, which is the project's sign-off and is not part of
this repository.

| command | what it does |
|---|---|
| `make test` | the test command: model self-test, `signoff` lock, design, bench, coverage and mutants, the flow through global placement with its checks (constraints, macros, supplies, floorplan and scan targets), and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make final`, `make eco` | the flow stages; each stage is redone when its inputs' content changes. `make eco` trims the clock delay chains on the routed tree, repairs the routed database, routes only the nets that the repairs changed (every other wire is kept), writes the final GDS, and repeats repair and route up to three more times while its final extraction has a slew, capacitance or fanout violation, failing after that |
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
