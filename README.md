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

Both levels are signed off. `make signoff` from a clean checkout builds the
tile and the top to GDS and their hand-off views, runs the sign-off command on
each and then the own checks. Its first run, at commit 22a6989, ended in
SIGNOFF PASS at both levels (runs 13 and 14 in `runs/README.rst`, record
`runs/make_signoff_1.rst`) and recorded their figures in `runs/signoff.csv`.
Its second run, at commit e74d800, repeated it against those records: SIGNOFF
PASS at both levels, the tile with 27 checks passed and the top with 30
(record included), the rest not applicable, and every own check passing and
failing on its planted bad input as it must (run 15, record
`runs/make_signoff_2.rst`). Nothing is pending. The commits between the two
changed scripts and documents only; the layouts are the same.

The RTL was frozen at commit 698d2af. One change followed, at 15287bb: the
top's scan ports widened from 17 to 18 chains, so that the top's own `clk`
flip-flops have a chain of their own and tile 0's scan inputs stay on the
ports, for the equivalence and RTL checks' `macros` item (design review, row
14). A later RTL change names the report, review or failing test that calls
for it.

Open and weak points, as run:

- The tile's own sign-off has setup slack of +1.0 ps at SS (on a port path
  of the history lanes) and hold slack of +3.5 ps. Timed flat in the array,
  the tiles' own paths have +16.5 ps of setup at SS and +5.4 ps of hold at
  FF (flat timing check, run 15).
- The rtl check proved the next state of 1,890 of the tile's 3,046 registers;
  the other 1,156 (in the cube sums) rest on 64 random runs of 20,000 cycles.
- One top mutant survives (the first stage of the capture engine's command
  synchroniser inverted). The receiver's `seen` register follows the
  synchronised toggle in reset, so the inversion cancels after any reset;
  no bench test of a reset block can tell them apart.
- SRAM timing uses the kit's typical-only views: paths through the memories
  are estimates.
- The two capture SRAM wrappers repeat each other's structure, as do the two
  memory models; the wrappers are frozen RTL.

## Targets and measured results

Every figure comes from the second `make signoff` run, at commit e74d800 (run
15), whose figures equal the first's: the sign-off command's reports, and the
own checks (`make -k checks` in the same run) where the last column says so.

Every target in the table is met and closed; nothing is open against a limit.
The open points are the weaknesses listed under Status.

| Target | Limit | Measured | From |
|---|---|---|---|
| compute clock, tile, setup at SS | 888.9 ps | +1.0 ps slack | tile sign-off, slack |
| compute clock, top, setup at SS | 888.9 ps | +74.5 ps slack | top sign-off, slack |
| fabric clock | 4.0 ns | met (slack check passes) | top sign-off, slack |
| hold, all modes and corners | 0 | tile +3.5 ps, top +10.1 ps | both sign-offs, slack |
| scan shift at 100 MHz | 10 ns | tile +3.67 ns, top +0.28 ns setup at SS | both sign-offs, slack |
| setup and hold uncertainty | 27 ps, 8 ps | in the constraints; sdc check passes | both sign-offs, sdc |
| port budgets (code_in 355, obs 445, code_out 310 ps, AHB 2.0 ns) | as given | sdc and slack checks pass at the top | top sign-off |
| latency, pin to pin | at most 12 cycles | 12 cycles, checked at the ports | bench, both sign-offs |
| throughput | 16 codes a cycle | 16 (bench_codes_per_cycle) | bench, goals check at the top |
| tile starting utilisation | 58% | 57.18% | budget check |
| channel width | at most 10 um | 3.888 um, all 15 | channel check |
| SLVT share | at most 35% a level | tile 14.5%, top 4.1% | budget check |
| insertion delay | at most 595 ps | 408.5 to 441.5 ps at SS | flat timing check |
| skew across all tiles | at most 100 ps | 33.0 ps at SS | flat timing check |
| wrap launch and capture registers | within 35 ps | 12.8 ps | flat timing check |
| port registers of all tiles | within 30 ps of their mean | 18.5 ps | flat timing check |
| hold buffers | under 8% of cell area | tile 2.77%, top 5.75% | budget check |
| static IR drop | 3% a rail (tile 1.0%, top 2.0%) | tile 0.33%, top 1.64% | both sign-offs, ir |
| channel nets: same offsets, length within 2 um | all nets | all 4,605: offsets equal, 3.920 to 3.968 um, no buffer | channel check |
| flat timing, neighbour and wrap paths | setup at SS, hold at SS and FF | met: wrap setup +272.5 ps, worst hold +19.6 ps (history, FF) | flat timing check |
| flat timing, every path of the array | setup at SS, hold at SS and FF | met: setup +16.5 ps, hold +5.4 ps (FF), both inside a tile | flat timing check |
| scan | every flop on a chain but the reset synchronisers | tile 16 chains, top 18; 64 bits flushed through each | scan check |
| reset | no control output unknown after reset | met at both clocks and in shift | reset check |
| cells | tile about 26,000, top about 13,000 | tile 17,436 at K = 11, top 6,555 (synthesis) | both sign-offs, figures |
| coverage | 90% of lines and branches | tile 100%, 100%; top 99.2%, 99.1% | both sign-offs, coverage |
| mutants | 85% | tile 100%, top 96.7% (one survivor, above) | both sign-offs, mutants |
| power at TT on the workload | none given | tile 11.71 mW, top with 16 tiles 212 mW | both sign-offs, power |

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
| `make handoff` | the hand-off set of both levels in `build/handoff/`, with a manifest of checksums and the commit |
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
