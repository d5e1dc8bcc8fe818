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

## Release 1.0

Version 1.0 is the release of this block to chip integration, at commit
a72aa7e, which the annotated tag `v1.0` marks. It is signed off: `make
signoff` from a clean checkout of that commit (run 19, with `--record`) ended in
SIGNOFF PASS at both levels, the tile with 27 checks passed and the top with
29, every own check passing and failing on its planted bad input, and the
sign-off command's release runs on that build (run 20, `--release`) ended in
SIGNOFF PASS at both levels, the tile with 28 checks passed and the top with
30, nothing open. The sign-off command takes the two flags only in separate
runs. The record is `runs/make_signoff_3.rst`. Nothing is pending at either
level. The commits after a72aa7e change only `runs/` and this README.

The die is 737.424 x 148.5 um (4.97:1), a strip of 16 tiles of 37.152 x
131.76 um at a pitch of 41.04 um east of an 80.784 um top region. The RTL was
frozen at commit 698d2af; one change followed, at 15287bb, which widened the
scan ports from 17 to 18 chains (design review, row 14). The outline was
derived again for the 5:1 strip after that, with no RTL change.

## Targets and measured results

Every figure below comes from run 19, the `make signoff` run at commit
a72aa7e (record `runs/make_signoff_3.rst`), and equals the figures of the
development runs 16 to 18 on the same layouts. The last column names the report:
the sign-off command's, or the own checks (`make -k checks` in the same run).

Every target in the table is met and closed at both levels, and nothing stands
in `signoff/pending` or `tb/pending`. The open points are the weaknesses listed
under Not run, estimated and weak points.

| Target | Limit | Measured | From |
|---|---|---|---|
| compute clock, tile, setup at SS | 888.9 ps | +3.2 ps slack | tile sign-off, slack |
| compute clock, top, setup at SS | 888.9 ps | +88.6 ps slack | top sign-off, slack |
| fabric clock | 4.0 ns | met (slack check passes) | top sign-off, slack |
| hold, all modes and corners | 0 | tile +2.3 ps, top +9.9 ps | both sign-offs, slack |
| scan shift at 100 MHz | 10 ns | tile +3.66 ns, top +0.17 ns setup at SS | both sign-offs, slack |
| setup and hold uncertainty | 27 ps, 8 ps | in the constraints; sdc check passes | both sign-offs, sdc |
| port budgets (code_in 355, obs 445, code_out 310 ps, AHB 2.0 ns) | as given | sdc and slack checks pass at the top | top sign-off |
| latency, pin to pin | at most 12 cycles | 12 cycles, checked at the ports | bench, both sign-offs |
| throughput | 16 codes a cycle | 16 (bench_codes_per_cycle) | bench, goals check at the top |
| outline | a strip of about 5:1 | die 737.424 x 148.5 um, 4.97:1 (check holds 4.75 to 5.25) | floorplan check |
| die area, tile | at most 5,000 um2 | 4,895.1 um2 (37.152 x 131.76 um) | tile sign-off, goals |
| die area, top | at most 112,000 um2 | 109,508 um2 | top sign-off, goals |
| tile starting utilisation | 58% | 57.68% (58.64% at eight rows fewer) | budget check |
| channel width | at most 10 um | 3.888 um, all 15 | channel check |
| SLVT share | at most 35% a level | tile 14.8%, top 7.9% | budget check |
| insertion delay | at most 595 ps | 400.6 to 431.4 ps at SS | flat timing check |
| skew across all tiles | at most 100 ps | 30.8 ps at SS | flat timing check |
| wrap launch and capture registers | within 35 ps | 11.6 ps | flat timing check |
| port registers of all tiles | within 30 ps of their mean | 18.1 ps | flat timing check |
| hold buffers | under 8% of cell area | tile 2.70%, top 4.17% | budget check |
| static IR drop | 3% a rail (tile 1.0%, top 2.0%) | tile 0.35%, top 1.72% (VSS; VDD 0.97%) | both sign-offs, ir |
| channel nets: same offsets, length within 2 um | all nets | all 4,605: offsets equal, 3.920 to 3.968 um, no buffer | channel check |
| flat timing, neighbour and wrap paths | setup at SS, hold at SS and FF | met: wrap setup +280.5 ps, worst hold +18.0 ps (history, FF) | flat timing check |
| flat timing, every path of the array | setup at SS, hold at SS and FF | met: setup +7.8 ps, hold +10.4 ps (FF) | flat timing check |
| scan | every flop on a chain but the reset synchronisers | tile 16 chains, top 18; 64 bits flushed through each | scan check |
| reset | no control output unknown after reset | met at both clocks and in shift | reset check |
| coverage | 90% of lines and branches | tile 100%, 100%; top 99.2%, 99.1% | both sign-offs, coverage |
| mutants | 85% | tile 100%, top 96.7% (one survivor, below) | both sign-offs, mutants |
| power at TT on the workload | none given | tile 11.77 mW, top with 16 tiles 213.1 mW | both sign-offs, power |

Timing figures that rest on the SRAMs use their typical-only Liberty and are
estimates. The top's drop is taken at feed points on its M9 straps, 50 um apart
for each rail, and the tile's from its own M6 pins; they add to 2.07% of the 3%.

## Size

The requirements give the partition as about 430,000 placed cells. Built at
K = 11, the most that three coefficient sets in a bank allow (*Ibarra-DPD
specification*, Kernel), it has fewer. The planned size is therefore about
325,000 placed cells.

| Level | Synthesized cells | Placed cells | Copies | In the partition |
|---|---|---|---|---|
| `dpd_tile` | 17,436 | 19,761 | 16 | 316,176 |
| `dpd_top` | 6,555 | 9,221 | 1 | 9,221 |
| partition | | | | 325,397 |

Placed cells are the standard cells of the final layout, taps, end caps and
fill left out (budget check, run 19); synthesized cells are sign-off's size
figure.

## Hand-off views

`make handoff` collects, for the tile and the top, GDS, LEF, Liberty at SS, TT
and FF, the final netlist, SPEF for each corner and the SDC of the functional
and shift modes into `build/handoff/`, with a manifest of checksums and the
commit. `make signoff` builds them after the two levels. *Ibarra-DPD
integration notes* say which views the sign-off runs read, which no run checks,
and which rest on the SRAMs' typical-only views.
In run 19 the set's manifest named commit a72aa7e with a clean tree.

## Not run, estimated and weak points

- Sign-off's antenna check is not applicable (the kit has no antenna rules),
  and so are its faults, frozen and rebuilt checks (nothing is listed). Its DRC
  deck runs on a sample of windows, as its notes say.
- SRAM timing uses the kit's typical-only views: paths through the memories are
  estimates, and the top's Liberty is an estimate on those arcs.
- The tile's own sign-off has setup slack of +3.2 ps at SS and hold slack of
  +2.3 ps at SS, both on the history lanes, whose setup and hold limits lie only
  a few ps apart. On the first outline they were +1.0 and +3.5 ps.
- The rtl check proves the next state of most of the tile's registers; 1,149
  of 9,457 compare points (in the cube sums) rest on 20,000 random cycles.
- One top mutant survives (the first stage of the capture engine's command
  synchroniser inverted). The receiver's `seen` register follows the
  synchronised toggle in reset, so the inversion cancels after any reset; no
  bench test of a reset block can tell them apart.
- The two capture SRAM wrappers repeat each other's structure, as do the two
  memory models; the wrappers are frozen RTL.
- No silicon, and no post-layout characterisation of the SRAMs.

## Later work

A later change (an ECO, a speed grade or a derivative) must leave the RTL,
`constraints/`, `flow/`, `tools/`, `scripts/`, `tests/`, `signoff/` and
`runs/signoff.csv` of this commit as they are, so that `make signoff` on the
`v1.0` tag still rebuilds and signs off 1.0. An ECO is a script on the
released database with its RTL or test changes as patches in `eco/`, applied
by make to a copy, and a sign-off configuration of its own with the same
limits, a `[frozen]` table and its own targets. A speed grade or a derivative
starts from a branch and records its own figures.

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
