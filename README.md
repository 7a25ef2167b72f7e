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

Release 1.0 (`doc/release-1.0.rst`) is run r09's layout; the figures below
are run r13's. Neither is signed off.

The RTL is frozen at commit 56a5ee8 (see the plan, Floorplan and RTL
freeze). The layout figures come from run r13 (`runs/r13_clean_signoff.rst`):
`make signoff FLOW_CORES=8` in a fresh clone whose `build/` was an empty
folder, with the flow stages at commit 30acf5a and the ECO stage at commit
cfb7f75. The run was stopped and started again twice in the same folder,
each time after a commit that changed only the ECO stage, so that make
redid only that stage; the ECO stage was then stopped by hand in its third
round, with three slew pins left that its repairs do not change, and
`signoff run signoff/brg.toml -j 10 --record` and `make -k own-checks`
were run by hand on that database at commit 03e37e5. So these figures are
not from one uninterrupted `make signoff` at one commit. Timing is at SS
(0.63 V, 100 C) with 5% OCV unless stated. The picture above is r13's
routed layout from the flow's final report; `runs/placement.png` shows the
placement coloured by unit (run r08).

| target | specification | measured | source |
|---|---|---|---|
| core_clk, setup | 0.900 ns | +103.7 ps at SS (func); +289.5 ps at TT, +321.0 ps at FF | sign-off, r13 |
| hold, all corners and modes | no violation | func +26.8 ps (SS), +16.4 ps (TT), +10.0 ps (FF); shift +21.1, +16.4 and +10.0 ps | sign-off, r13 |
| scan mode with scan_en free (shift and capture) | no violation | hold +21.1, +16.4 and +10.0 ps at SS, TT and FF; setup above +4.3 ns | `make scan-timing`, r13 |
| drain of a fully dirty band | at most 25,662 core cycles | 25,627 | bench run `workload` |
| first payload word after a band's last word | at most 20 core cycles | 16 | `make latency` |
| cells | about 50,000 (limit 70,000) | 35,026 after synthesis, 42,176 in the final layout | `make slvt`, r13 |
| utilisation, outline | 53%, 57,000 to 58,800 um2 | 53.3% (7,052 um2 of cells, 22,812 um2 of macros, 56,043 um2 of core); 341.28 x 170.64 um die (58,236 um2) | sign-off, r13 |
| scan chains | eight, balanced | 8 chains of 1,258 to 1,259 flops, 2 lockup latches, all returning the pattern | `make scan-shift`, r13 |
| insertion delay, skew | at most 350 ps and 80 ps per domain | core 288.8-354.1 ps, 65.3 ps skew at SS (225.9-282.8 at TT, 191.4-244.1 at FF); pix 144.4-169.6 ps, 25.2 ps; dsi 151.0-179.8 ps, 28.7 ps | `make clock-report` on the final layout, r13 |
| clock-pin slew | at most 60 ps at TT | 39.9 ps | `make clock-report` and sign-off, r13 |
| signal slew and capacitance | Liberty's and the SDC's limits | 3 pins over 320 ps at SS (worst 337.5 ps), none at TT or FF; capacitance within limits | sign-off, r13 |
| clock-domain crossings | every crossing synchronised or listed | pass | sign-off, r13 |
| hold buffers and delay cells | at most 10% of cell area | 4.93% (3,404 cells: 3.39% band buses, 0.15% ingress FIFO, 0.90% scan-in, 0.49% other) | `make hold-area`, r13 |
| SLVT cells | at most 32% | 10.11% | `make slvt`, r13 |
| static IR drop | at most 3% per rail | 2.23% on VDD, 1.79% on VSS, at the stated macro powers | sign-off, r13 |
| DRC, LVS | no class of error beyond a stock block's; pins on their nets | pass (no violation; 57,330 markers in stock rules, not judged; the deck ran on 126 of the die's 630 windows); pass | sign-off, r13 |
| power | | 70.6 mW on the workload | sign-off, r13 |
| sign-off | SIGNOFF PASS in both modes at SS, TT, FF | SIGNOFF OPEN: 26 checks pass, electrical is open (listed in `signoff/pending`) | sign-off, r13 |

## What is closed and what is open

The design is routed, with GDS, and has been through a whole sign-off run
on that layout in both modes at SS, TT and FF. It is not signed off.

Closed: the RTL at full size, frozen; the testbench (twelve runs, every run
passing), line and branch coverage (99.2% and 97.7%), mutants (28 of 30
and 19 of 20); the latency and drain figures; setup and hold in both modes
at every corner, and in scan mode with scan_en free; clock-domain
crossings, clock-pin slew, skew in every domain, routing, DRC, LVS, IR
drop, power, equivalence, gate-level simulation and the constraint checks
of the sign-off command; hold-cell area, SLVT share, four-state reset, scan
shift and the first-stage scan-enable proof.

Open, and listed in `signoff/pending`:

- electrical: 3 pins over the 320 ps slew limit at SS (none at TT or FF),
  from 36 in r09. The ECO now routes only the nets that its repairs change
  and keeps every other wire (`runs/r11_incremental_eco.rst`): 7 pins were
  left after its first round and 3 after its second. Its repair counts
  these three among the nets it finds and changes none of them
  (`place4131/A` at 337.5 ps, a repeater input on a read-register net;
  `u_dsi_clock_mux.u_mux/B2` at 320.8 ps, on the scan_mode net that the
  functional constraints hold at 0; `_30583_/A2` at 320.4 ps), so more
  rounds of the same repair do not close them;
- the core tree's insertion delay, 354.1 ps at SS on the final layout
  against 350 ps (skew 65.3 ps, TT and FF within limits). Four attempts
  missed it (r08, r09, the r09 tree trials and r13, which trims the delay
  chains on the routed tree and keeps the clock wires through the ECO). On
  r13 the latest sink is behind no chain buffer: its trunk takes 222.7 ps
  of the 150 ps budgeted.

`make signoff` stops at the ECO stage while electrical is open, because
the stage fails on any slew, capacitance or fanout violation of its final
extraction after its repair rounds.

The flow at the head of the repository is the one that r13 ran: its flow
stages are those of commit 30acf5a and its ECO stage that of cfb7f75.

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
