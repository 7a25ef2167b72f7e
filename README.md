# Daydream-BRG

Daydream-BRG is a DSI video-to-command-mode display bridge with partial
self-refresh. It takes 1920 x 1080 at 120 Hz from the display pipeline, keeps
a CRC-32 of every tile of 128 pixels by 4 lines, and sends only the changed
tiles of each frame to a command-mode micro-OLED panel as DSI CASET, PASET and
memory-write packets, so the link idles on static content. It is one flat
block, `brg`, in ASAP7 at 1.11 GHz, with eight 256x256 SRAM macros (two
ping-pong band buffers and the signature store) and two 64x64 two-clock
register files (the ingress FIFO).

![placed layout](runs/layout.png)

## Targets and results

The figures come from the RTL of commit 86d96b1 and the flow scripts of
commit 7e9f85c, through the runs named in the last column; `runs/` holds their records. Timing is at SS
(0.63 V, 100 C) with 5% OCV. The picture above is the placed design after
the trial clock tree of run r02, coloured by unit, with clock buffers in
black and the macros in grey.

| target | specification | measured | source |
|---|---|---|---|
| core_clk, setup | 0.900 ns | +180 ps after placement, +105 ps after the clock tree | r02, r03 |
| hold at FF, all corners | no violation | +14 ps (core), +13 (pix), +15 (dsi) at FF after the tree, flow constraints only; TT and shift not yet timed | r03 |
| drain of a fully dirty band | at most 25,662 core cycles | 25,627 | bench run `workload` |
| first payload word after a band's last word | at most 20 core cycles | 16 | `make latency` |
| cells | about 50,000 | 33,588 after synthesis, 45,689 after the clock tree and hold repair | r01, r03 |
| utilisation | 53% | 51.9% placed (53.2% planned) | r02 |
| outline | 2:1, long side west to east | 341.28 x 170.64 um die | r02 |
| scan chains | eight, balanced | 8 chains of 1,258 to 1,259 flops, 2 lockup latches | r02, `make scan-shift` |
| insertion delay, skew | at most 350 ps and 80 ps per domain | core 344-476 ps, 132 ps skew at SS; pix 186 ps, 12 ps; dsi 244 ps, 14 ps | r03 |
| hold buffers and delay cells | at most 10% of cell area | 11.4% (8,197 delay cells, 837 um2 of 7,343) | r03, `make hold-area` |
| SLVT cells | at most 32% | 8.1% after the clock tree | r03, `make slvt` |
| static IR drop | at most 3% per rail | not measured (not routed) | |
| sign-off | SIGNOFF PASS in both modes at SS, TT, FF | lock, design, bench, coverage, mutants and the early checks pass; the rest is not run | CI |

## What is closed and what is open

The design is not signed off and has not been routed. Closed: the RTL at
full size, the testbench (twelve runs, BENCH PASS on every run), line and
branch coverage (99.2% and 96.5%), mutants (26 of 30 and 19 of 20), the
latency and drain figures, the four-state reset check, scan shift through
all eight chains on the clock-tree database, placement at the 53% floorplan
with core_clk met, and `signoff run --early` on the placed database.

Open, and listed in `signoff/pending`:

- the core clock tree misses its insertion and skew budget (476 ps and
  132 ps at SS), and the hold cells that it calls for are 11.4% of cell
  area, over the 10% budget; most sit on scan paths between gate branches;
- routing, GDS, extraction and every layout, deck and timing check of
  `signoff run` (a first detailed route was started and had not finished);
- the scan-mode timing with scan_en free (`make scan-timing`), the hold-cell
  area and the IR drop, which need the routed database;
- the gate-level simulation, equivalence and power checks of `signoff run`;
- the shift constraints cut hold into the synchronisers' first stages
  inside scan_clk, because scan_en deselects their D inputs; this rests on
  that reasoning alone so far, with no proof or assertion yet.

The design synthesises to about 33,600 cells, not the 50,000 that the
statement of work expects; no setting of WINDOW_SLOTS reaches it
(`runs/r01_window_slots.rst`), and nothing was added to make up the size.

## Using it

Required tools: OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, Python 3, and the `signoff` command, which is the project's
sign-off and is not part of this repository.

| command | what it does |
|---|---|
| `make test` | the test command: model self-test, `signoff` lock, design, bench and mutants, the flow through global placement with its checks (constraints, macros, supplies, floorplan and scan targets), and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make final` | the flow stages; each stage is redone when its inputs' content changes |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run signoff/brg.toml` and the own checks |
| `make latency` | the 20-cycle latency measurement |
| `make reset-x`, `make scan-shift`, `make scan-timing` | four-state reset run, scan shift through every chain, scan-mode timing with scan_en free |
| `make hold-area`, `make slvt` | hold-cell area against 10% and SLVT share against 32% on the final database |
| `make picture` | the placement picture above |

`build/` holds every result; it may be a link to a cache folder.

## Documents

- `doc/plan.rst`: rates, units, layouts, latency and clock budgets
- `doc/interface.rst`: ports, packets, windows, resets and interrupts
- `doc/verification.rst`: the testbench and its runs
- `doc/design_review.rst`: review findings and the test or run for each
- `doc/integration.rst`: hand-off views, clocks, pins, power and scan
- `runs/`: the table of runs and a record of each run that decided something
