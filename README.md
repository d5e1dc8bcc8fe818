# Ibarra-DPD

Ibarra-DPD is the DAC predistortion partition of one channel of an 18 GS/s
RF-sampling DAC, on ASAP7 at a 1.125 GHz compute clock. It is a strip of 16
identical hardened tiles (`dpd_tile`), one for each phase of the 16 codes that
the DAC takes every compute cycle, with a top (`dpd_top`) at the west end that
holds the AHB-Lite slave, two coefficient banks, the loader, swap control and a
capture engine with its two capture SRAMs. Each tile computes a truncated
Volterra kernel of memory depth three (three linear terms and eleven nonlinear
products) with a 12-cycle latency from pin to pin, and the row produces 16
corrected codes every cycle with no stall.

![The routed top with its 16 tiles](runs/dpd_top.png)

## Status

The tile is signed off: its whole sign-off run at commit e72b440 ends in
SIGNOFF PASS (run 9 in `runs/README.rst`). The top is not signed off. Its last
whole run (run 10, commit db3e97f) passed 27 checks, layout, timing, drop, DRC
and LVS among them, and failed the equivalence and RTL checks, which the
configuration of that commit stopped from running; run again at cebc6aa they
pass every item but one, which stays open in `signoff/pending`: the top's scan stitch ends its own chain segments on
tile 0's scan inputs, which the RTL ties to the ports, and the fix is a scan
chain of its own for the top's `clk` flip-flops. The top's record row waits
for its first passing run. Every project check passes: flat timing, channels,
budgets, scan flush, reset and structure. No single `make signoff` run has yet
covered both levels; the figures below come from the separate runs named. The
RTL is frozen at commit 698d2af, its last change: a later RTL change names the
report, review or failing test that calls for it.

## Targets and measured results

Figures come from the runs named in the last column (`runs/README.rst`); the
project checks' figures are from `make -k checks` on the layout of commit
e72b440.

| Target | Limit | Measured | Run |
|---|---|---|---|
| compute clock, tile, setup at SS | 888.9 ps | +1.0 ps slack | 9, tile sign-off |
| compute clock, top's own paths, setup at SS | 888.9 ps | +90.8 ps slack | 10, top sign-off |
| fabric clock | 4.0 ns | met (slack check passes) | 10 |
| hold, all modes and corners | 0 | tile +3.5 ps, top +8.1 ps | 9, 10 |
| scan shift at 100 MHz | 10 ns | tile +3.67 ns, top +0.20 ns setup | 9, 10 |
| setup and hold uncertainty | 27 ps, 8 ps | in the constraints; sdc check passes | 9, 10 |
| port budgets (code_in 355, obs 445, code_out 310 ps, AHB 2.0 ns) | as given | sdc and slack checks pass at the top | 10 |
| latency, pin to pin | at most 12 cycles | 12 cycles, checked at the ports | bench, in runs 9 and 10 |
| throughput | 16 codes a cycle | 16.00 | bench workload run, in runs 9 and 10 |
| tile starting utilisation | 58% | 57.2% (61.7% routed) | 9, budget check |
| channel width | at most 10 um | 3.888 um | channel check |
| SLVT share | at most 35% a level | tile 14.5%, top 4.5% | budget check |
| insertion delay | at most 595 ps | 407.8 to 451.4 ps at SS | flat timing check |
| skew across all tiles | at most 100 ps | 43.6 ps at SS | flat timing check |
| wrap launch and capture registers | within 35 ps | 21.3 ps | flat timing check |
| port registers of all tiles | within 30 ps of their mean | 23.3 ps | flat timing check |
| hold buffers | under 8% of cell area | tile 2.8%, top 7.5% | budget check |
| static IR drop | 3% a rail (tile 1.0%, top 2.0%) | tile 0.33%, top 1.64% | 9, 10 |
| channel nets: same offsets, length within 2 um | all nets | all 4,605: offsets equal, 3.920 to 3.968 um, no buffer | channel check |
| flat timing, neighbour and wrap paths | setup at SS, hold at SS and FF | met: wrap setup +279.4 ps, worst hold +17.3 ps (history, FF) | flat timing check |
| cells | tile about 26,000, top about 13,000 | tile 17,436 at K = 11, top 6,549 | 9, 10, trial synthesis |

Timing figures that rest on the SRAMs use their typical-only Liberty and are
estimates. The top's drop is taken at feed points on its M9 straps at a 50 um
pitch, and the tile's from its own M6 pins; they add to 1.97% of the 3%.

## Documents

The documents in `doc/` are written as a reference manual: *Ibarra-DPD
specification* (the plan, with the floorplan, clocking and budgets),
*Ibarra-DPD interface* (ports, register map, error responses and the outcome
of requests that meet), *Ibarra-DPD design review* (the review findings and
the tests that cover them) and *Ibarra-DPD integration notes* (hand-off views,
power, clocks, scan and the pin order). `runs/` holds the table of runs and a
record of each run that decided something. The tools, their versions and the
step that each one runs are described in `tools/`.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants
and coverage) on both levels, the tile's flow through placement with the
equivalence proof of its placed netlist against the RTL, the early sign-off of
both levels, the top's flow through placement, the floorplan check and the
structure check, each with a planted bad input that it must refuse. It ends
with a line `N passed, N failed`.

Other targets:

| target | what it builds or runs |
|---|---|
| `make tile-all`, `make top-all` | each level to GDS, LEF, Liberty, netlist, SPEF and SDC (`build/dpd_tile/`, `build/dpd_top/`) |
| `make handoff` | the hand-off views of both levels |
| `make signoff` | both levels to GDS, the sign-off command on each, and the own checks |
| `make -k checks`, `make -k checks-bad` | the own checks (flat timing, channels, budgets, scan flush, reset), and each on its bad input |
| `make tile-equiv` | the equivalence proof of the placed tile |
| `make tile-early`, `make top-early` | the early sign-off of each level |
| `make pin-order` | the pin order file of the integration notes |

`build/` is a link to a folder under `/var/cache` on the development machine
and a plain folder elsewhere; nothing in it is committed, and every result is
rebuilt from the committed files.

The project needs the machine's sign-off command (`signoff`, configured in
`signoff/`), Verilator, the OpenROAD-flow-scripts ASAP7 platform at
`$FLOW_HOME/platforms/asap7`, KLayout with its Python module for the GDS merge,
and the synthesis, layout, simulation and equivalence tools that the notes in
`tools/` name. Only a run of `signoff run` that ends in SIGNOFF PASS
at both levels signs the design off.
