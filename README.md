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

The RTL is frozen at commit 56a5ee8 (see the plan, Floorplan and RTL
freeze). The layout figures come from run r08: the flow of commit f101267
and the ECO stage of commit e04e76a, on 8 threads, and the sign-off run
(`signoff run signoff/brg.toml --record`, whole, both modes, SS, TT and FF) on its database. Timing is at SS (0.63 V, 100 C) with 5% OCV
unless stated. The picture above is the routed layout from the flow's final
report; `runs/placement.png` shows the placement coloured by unit.

| target | specification | measured | source |
|---|---|---|---|
| core_clk, setup | 0.900 ns | +70 ps at SS (func); +263 ps at TT, +308 ps at FF | sign-off, r08 |
| hold, all corners and modes | no violation | +30.7 ps (SS), +15.4 ps (TT), +3.9 ps (FF), func and shift | sign-off, r08 |
| scan mode with scan_en free (shift and capture) | no violation | hold +30.7, +15.4 and +3.9 ps at SS, TT and FF; setup above +4.3 ns | `make scan-timing`, r08 |
| drain of a fully dirty band | at most 25,662 core cycles | 25,627 | bench run `workload` |
| first payload word after a band's last word | at most 20 core cycles | 16 | `make latency` |
| cells | about 50,000 | 35,026 after synthesis, 40,688 placed in the final layout | sign-off, r08 |
| utilisation | 53% | 53.1% (6,815 um2 of cells, 22,812 um2 of macros, 56,043 um2 of core) | sign-off, r08 |
| outline | 2:1, long side west to east | 341.28 x 170.64 um die | r08 |
| scan chains | eight, balanced | 8 chains of 1,258 to 1,259 flops, 2 lockup latches, all returning the pattern | `make scan-shift`, r08 |
| insertion delay, skew | at most 350 ps and 80 ps per domain | core 348-422 ps, 74 ps skew at SS (220-287 ps, 67 ps at FF); pix 173-184 ps, 11 ps; dsi 188-197 ps, 8 ps | r08 tree stage; `make clock-report` agrees to 0.1 ps |
| clock-pin slew | at most 60 ps at TT | 75.3 ps on one of 10,068 pins | sign-off, r08 |
| signal slew and capacitance | Liberty's and the SDC's limits | 115 pins over 320 ps at SS, one pin at 32 fF | sign-off, r08 |
| hold buffers and delay cells | at most 10% of cell area | 4.30% | `make hold-area`, r08 |
| SLVT cells | at most 32% | 8.95% (3,627 of 40,523) | `make slvt`, r08 |
| static IR drop | at most 3% per rail | 2.21% (15.5 mV) at the stated macro powers | sign-off, r08 |
| DRC, LVS | no class of error beyond a stock block's; pins on their nets | pass (55,744 markers in 15 stock rules, not judged); pass | sign-off, r08 |
| power | | 69.4 mW on the workload, 65.6 mW of it the macros' stated power | sign-off, r08 |
| sign-off | SIGNOFF PASS in both modes at SS, TT, FF | SIGNOFF FAIL: 25 checks pass; crossings and electrical failed and clocks was open. Their pending rows were written from this run, and the scan_out crossing entry was corrected after it | sign-off, r08 |

## What is closed and what is open

The design is routed, with GDS, and has been through one whole sign-off
run on that layout in both modes at SS, TT and FF. It is not signed off.

Closed: the RTL at full size, frozen; the testbench (twelve runs, every run
passing), line and branch coverage (99.2% and 96.5%), mutants (26 of 30 and
19 of 20); the latency and drain figures; setup and hold in both modes at
every corner, and in scan mode with scan_en free; routing, DRC, LVS, IR drop,
power, equivalence, gate-level simulation and the constraint checks of the
sign-off command; hold-cell area, SLVT share, four-state reset, scan shift
and the first-stage scan-enable proof.

Open, and listed in `signoff/pending`:

- crossings: the chain order of r06, which keeps each gate's flops
  together, let chain 0 pass to the next clock domain right after a
  synchroniser's first stage, which then also feeds a lockup latch (the
  scan_out entry, which named an old chain end, was corrected and passes
  in `signoff run --only crossings` on the same database). The stitch
  script of commit 053d528 keeps first stages off domain ends too; it has
  only been tried at the floorplan, not through a full run;
- electrical: 115 pins over the 320 ps slew limit at SS and one output over
  its capacitance limit. The ECO repaired slew on the first route of r08
  and then routed again, which lengthened other nets. Next: a slew margin
  at placement and an ECO route that keeps untouched wires;
- clocks: one clock pin at 75 ps of slew at TT, over 60 ps;
- the core tree's insertion delay, 422 ps at SS against 350 ps (skew is
  within budget). The worst sinks are read registers of band 1 bank 0 that
  are split between two channels.

`runs/signoff.csv` is written by `signoff run --record` from that run.

The design synthesises to 35,026 cells, not the 50,000 that the
statement of work expects; no setting of WINDOW_SLOTS reaches it
(`runs/r01_window_slots.rst`), and nothing was added to make up the size.

## Using it

Required tools: OpenROAD-flow-scripts with OpenROAD, Yosys and KLayout,
Verilator, Icarus Verilog, Python 3, ImageMagick (`make picture` only), and
the `signoff` command, which is the project's sign-off and is not part of
this repository.

| command | what it does |
|---|---|
| `make test` | the test command: model self-test, `signoff` lock, design, bench, coverage and mutants, the flow through global placement with its checks (constraints, macros, supplies, floorplan and scan targets), and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make final`, `make eco` | the flow stages; each stage is redone when its inputs' content changes. `make eco` repairs the routed database, routes it again and writes the final GDS |
| `make signoff` | every stage from a clean checkout to the ECO's GDS, then `signoff run signoff/brg.toml` and every own check |
| `make own-checks` | latency, hold-cell area, SLVT share, four-state reset, scan shift, first-stage scan enable, scan-mode timing, clock-tree figures |
| `make picture` | the two pictures in `runs/` |

`build/` holds every result; it may be a link to a cache folder.

## Documents

- `doc/plan.rst`: rates, units, layouts, latency and clock budgets, floorplan and RTL freeze
- `doc/interface.rst`: ports, packets, windows, resets and interrupts
- `doc/verification.rst`: the testbench, its runs and the own checks
- `doc/design_review.rst`: review findings and the test or run for each
- `doc/integration.rst`: hand-off views, clocks, pins, power and scan
- `runs/`: the table of runs and a record of each run that decided something
