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

## Release 1.1

Version 1.1 recovers power at the same clock, outline and targets. It is the
release at commit d37cf0e. `make signoff` from a clean checkout of commit
7f3e912 (run 23, with `--record`) ended in SIGNOFF PASS at both levels, the
tile with 27 checks passed and the top with 29, every own check passing and
failing on its planted bad input. The two commits that follow it add the
figures that run recorded (`runs/signoff.csv`), the release number in the
hand-off manifest's title and the tool notes, and change no layout. At
d37cf0e, `make handoff` wrote the hand-off set again from run 23's build with a
clean tree, and the sign-off command's release runs on that build (run 24,
`--release`) ended in SIGNOFF PASS at both levels, nothing open. The record is
`runs/power_1_1.rst`. Nothing is pending at either level. The commits after
d37cf0e change only `doc/`, `runs/` and this README.

| Power at TT on the workload | Release 1.0 (run 19) | Release 1.1 (run 23) | Goal |
|---|---|---|---|
| `dpd_tile` | 11.77 mW | 10.82 mW (-8.1%) | at most 10.83 mW |
| `dpd_top` with its 16 tiles | 213.1 mW | 184.7 mW (-13.3%) | at most 196.0 mW |
| of the top: 16 tiles | 188.3 mW | 173.1 mW | |
| of the top: four memories | 22.0 mW | 8.9 mW, an estimate | |
| of the top: its own logic | 2.8 mW | 2.7 mW | |

The activity comes from a run without cell delays, so glitch power is not
counted and no glitch saving is claimed. The memories' figures rest on their
typical-only Liberty and include the specification's 2 mW a macro. The tile
meets its goal by 0.01 mW.

The release changes four things (*Ibarra-DPD specification*, Pipeline,
Memories, Floorplan and Power):

- Synthesis and layout price power by the activity of tile 0's ports in the
  bench's workload test, and the tile is synthesized at high effort.
- The tile forms its operand squares and cross products at edge 5 from the
  codes of edge 4, which saves 171 flip-flops (2,875 against 3,046). Values and
  latency are unchanged.
- Each memory's clock pin is behind a clock gate that opens on its registered
  enable.
- The history lanes' capture registers are the largest SLVT scan flip-flop,
  which keeps both sign-off slacks of those lanes positive.

The outline, the ports, the pin order and every limit are those of 1.0; the
floorplan now holds 1.0's outline instead of deriving it.

## Previous release

Version 1.0, at commit a72aa7e, was signed off by `make signoff` run 19 with
`--record` and the release runs of run 20 (record `runs/make_signoff_3.rst`).
A fresh clone carries no tags, so the releases are named here by commit; the
annotated tag `v1.0` marks a72aa7e where tags were fetched. Release 1.0 is
rebuilt and signed off again by `git checkout a72aa7e` and `make signoff` in a
clean checkout. Its figures are in `runs/signoff.csv` of that commit.

## Targets and measured results

Every 1.1 figure below comes from run 23, the `make signoff` run at commit
7f3e912, and the 1.0 figure from run 19. The last column names the report:
the sign-off command's, or the own checks (`make -k checks` in the same run).

Every target in the table is met and closed at both levels, and nothing stands
in `signoff/pending` or `tb/pending`. The open points are the weaknesses listed
under Not run, estimated and weak points.

| Target | Limit | Release 1.1 (run 23) | Release 1.0 (run 19) | From |
|---|---|---|---|---|
| power, tile, TT on the workload | at most 10.83 mW (1.1's goal) | 10.82 mW | 11.77 mW | tile sign-off, power and goals |
| power, top with 16 tiles | at most 196.0 mW (1.1's goal) | 184.7 mW | 213.1 mW | top sign-off, power and goals |
| compute clock, tile, setup at SS | 888.9 ps | +2.5 ps slack | +3.2 ps | tile sign-off, slack |
| compute clock, top, setup at SS | 888.9 ps | +73.7 ps slack | +88.6 ps | top sign-off, slack |
| fabric clock | 4.0 ns | met | met | top sign-off, slack |
| hold, all modes and corners | 0 | tile +1.7 ps, top +10.0 ps | +2.3, +9.9 ps | both sign-offs, slack |
| scan shift at 100 MHz | 10 ns | tile +3.67 ns, top +0.26 ns setup at SS | +3.66, +0.17 ns | both sign-offs, slack |
| setup and hold uncertainty | 27 ps, 8 ps | in the constraints; sdc check passes | the same | both sign-offs, sdc |
| port budgets (code_in 355, obs 445, code_out 310 ps, AHB 2.0 ns) | as given | sdc and slack checks pass at the top | the same | top sign-off |
| latency, pin to pin | at most 12 cycles | 12 cycles, checked at the ports | 12 | bench, both sign-offs |
| throughput | 16 codes a cycle | 16 | 16 | bench, goals check at the top |
| outline | a strip of about 5:1 | die 737.424 x 148.5 um, 4.97:1 | the same | floorplan check |
| die area, tile | at most 5,000 um2 | 4,895.1 um2 (37.152 x 131.76 um) | the same | tile sign-off, goals |
| die area, top | at most 112,000 um2 | 109,507 um2 | the same | top sign-off, goals |
| tile starting utilisation | 58% | 57.66% | 57.68% | budget check |
| channel width | at most 10 um | 3.888 um, all 15 | the same | channel check |
| SLVT share | at most 35% a level | tile 5.5%, top 5.9% | 14.8%, 7.9% | budget check |
| insertion delay | at most 595 ps | 422.2 to 442.1 ps at SS | 400.6 to 431.4 ps | flat timing check |
| skew across all tiles | at most 100 ps | 19.9 ps at SS | 30.8 ps | flat timing check |
| wrap launch and capture registers | within 35 ps | 11.9 ps | 11.6 ps | flat timing check |
| port registers of all tiles | within 30 ps of their mean | 10.0 ps | 18.1 ps | flat timing check |
| hold buffers | under 8% of cell area | tile 2.29%, top 6.87% | 2.70%, 4.17% | budget check |
| static IR drop | 3% a rail (tile 1.0%, top 2.0%) | tile 0.44%, top 0.72% | 0.35%, 1.72% | both sign-offs, ir |
| channel nets: same offsets, length within 2 um | all nets | all 4,605: 3.920 to 3.968 um, no buffer | the same | channel check |
| flat timing, neighbour and wrap paths | setup at SS, hold at SS and FF | wrap setup +308.7 ps, worst hold +15.8 ps (history, FF) | +280.5, +18.0 ps | flat timing check |
| flat timing, every path of the array | setup at SS, hold at SS and FF | setup +10.1 ps, hold +10.5 ps (FF) | +7.8, +10.4 ps | flat timing check |
| scan | every flop on a chain but the reset synchronisers | tile 16 chains, top 18; 64 bits flushed through each | the same | scan check |
| reset | no control output unknown after reset | met at both clocks and in shift | met | reset check |
| coverage | 90% of lines and branches | tile 100%, 100%; top 99.2%, 99.1% | the same | both sign-offs, coverage |
| mutants | 85% | tile 100%, top 96.7% (one survivor, below) | the same | both sign-offs, mutants |

Timing figures that rest on the SRAMs use their typical-only Liberty and are
estimates. The top's drop is taken at feed points on its M9 straps, 50 um apart
for each rail, and the tile's from its own M6 pins; they add to 1.16% of the 3%.

## Size

The requirements give the partition as about 430,000 placed cells. Built at
K = 11, the most that three coefficient sets in a bank allow (*Ibarra-DPD
specification*, Kernel), it has fewer, about 331,000 placed cells.

| Level | Synthesized cells | Placed cells | Copies | In the partition |
|---|---|---|---|---|
| `dpd_tile` | 18,042 | 20,072 | 16 | 321,152 |
| `dpd_top` | 6,559 | 9,937 | 1 | 9,937 |
| partition | | | | 331,089 |

Placed cells are the standard cells of the final layout, taps, end caps and
fill left out (budget check, run 23); synthesized cells are sign-off's size
figure. Release 1.0 had 19,761 and 9,221 placed cells (325,397 in all).

## Hand-off views

`make handoff` collects, for the tile and the top, GDS, LEF, Liberty at SS, TT
and FF, the final netlist, SPEF for each corner and the SDC of the functional
and shift modes into `build/handoff/`, with a manifest of checksums and the
commit. `make signoff` builds them after the two levels. *Ibarra-DPD
integration notes* say which views the sign-off runs read, which no run checks,
and which rest on the SRAMs' typical-only views.
For release 1.1 the set's manifest names commit d37cf0e with a clean tree (run 24).

## Not run, estimated and weak points

- Sign-off's antenna check is not applicable (the kit has no antenna rules),
  and so are its faults, frozen and rebuilt checks (nothing is listed). Its DRC
  deck runs on a sample of windows, as its notes say.
- SRAM timing and power use the kit's typical-only views: paths through the
  memories are estimates, and so is the memories' share of the top's power
  (8.9 mW) and with it the saving of their clock gates.
- Power is measured on one workload, the bench's, with tile 0's activity
  standing for every tile. Synthesis and layout priced power on that same
  workload's port activity, so the figure was tuned on the test that measures
  it. Glitch power is not counted.
- The tile's power goal is met by 0.01 mW (10.82 against 10.83 mW).
- The tile's own sign-off has setup slack of +2.5 ps and hold slack of +1.7 ps
  at SS, both on the history lanes, whose setup and hold limits lie only a few
  ps apart. They held only with the SDFHx4 lane registers and a buffer choice
  biased by the measured gap between the flow's timing and sign-off's
  (`runs/power_1_1.rst`).
- The top's hold buffers take 6.87% of its cell area, against 4.17% in 1.0,
  under the 8% limit.
- The rtl check proves the next state of most of the tile's registers; the
  rest of its compare points rest on 20,000 random cycles.
- One top mutant survives (the first stage of the capture engine's command
  synchroniser inverted). The receiver's `seen` register follows the
  synchronised toggle in reset, so the inversion cancels after any reset; no
  bench test of a reset block can tell them apart.
- The memories' clock gates have their test enables tied low, so in scan
  shift the memories act on the shifted enables and their contents are
  undefined after a scan test.
- The two capture SRAM wrappers repeat each other's structure, as do the two
  memory models.
- No silicon, and no post-layout characterisation of the SRAMs.

## Later work

Each release is rebuilt from its commit: `git checkout a72aa7e` for 1.0 or
`git checkout d37cf0e` for 1.1, then `make signoff` in a clean checkout. A
later change starts from the latest release. An ECO is a script on that
release's database with its RTL or test changes as patches in `eco/`, applied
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
| `make tile-activity` | the VCD of tile 0's ports in the bench's workload test, by which synthesis and layout price power |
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
