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

![The routed top of release 1.2 with its 16 tiles](runs/dpd_top_eco.png)

The ECO's cells among the top's own, west of tile 0: `runs/dpd_top_eco_patch.png`.

## Release 1.2

Version 1.2 adds a capture delay between the code and observation windows:
CAPTURE_DELAY at 0x0020 makes the ADC capture start D compute cycles after the
code capture, so that the firmware's block RLS can pair all 256 words with the
loop latency in between (*Ibarra-DPD interface*, Capture). ID reads version
0x02. It is a functional ECO on release 1.1's routed top, and the tile,
ports, pins, pin order, outline, power grid and clock tree are release 1.1's.
RTL, testbench and workload cases stay as released in 1.1. The change is
`eco/rtl.patch` and `eco/tb.patch`, which make applies to a copy under
`build/`, and the ECO is a chain of scripted stages on the routed 1.1 top
(*Ibarra-DPD specification*, Release 1.2 ECO), signed off by its own
configuration, `signoff/dpd_top_eco.toml`, with the same locked limits, a
`[frozen]` table against release 1.1's layout and its own goals.

`make signoff` from a clean clone of commit edde3a6 (run 26, with `--record`)
built release 1.1's tile and top from their sources, ran the ECO, and ended in
SIGNOFF PASS for `dpd_tile` (27 checks) and for `dpd_top_eco` (30 checks), every
own check passing on the ECO's layout and failing on its planted bad input.
The commits after edde3a6 add the recorded figures, a picture of the ECO's
cells with its make rule, and documents, and change no layout. Release 1.2 is
the commit 06280ac (annotated tag `v1.2` where tags were fetched). At
06280ac, `make handoff` wrote the hand-off set from run 26's build with a clean
tree, and the sign-off command's release runs on that build (run 27,
`--release`) ended in SIGNOFF PASS for `dpd_tile` (28 checks) and
`dpd_top_eco` (31 checks), nothing open. The record is `runs/eco_1_2.rst`.
Nothing is pending. The commits after 06280ac change only `doc/`, `runs/` and
this README.

| The ECO | Result (run 26) | Bound, set before the stage ran |
|---|---|---|
| changed endpoints | 72 changed, 27 new | |
| cells added | 386 (322 gates, 27 flip-flops, 37 repair and hold buffers) | at most 436 |
| cells removed | 70 | at most 100 |
| cells resized, cells moved | 0, 0 | frozen placement |
| nets rerouted | 693 | at most 922 |
| frozen ports, pins, pin order, outline, placement, clock tree | no change beyond the listed 70 removed cells and 27 new clock sinks | sign-off's frozen check |
| top power with 16 tiles | 184.71 mW (1.1: 184.68 mW) | at most 196.0 mW |

The bench gained four runs, written from the interface, for the register, captures
at D = 0, 1, 100 and 255, writes during a capture, and each reset alone in a
capture with D > 0. Two existing checks changed, and the patch marks both: ID's
version is 0x02, and the checks that an unmapped address gets ERROR moved from
0x0020, which the register now takes, to 0x0028. That is one more change to an
existing check than ID's alone, which the locked bench made unavoidable.

## Previous releases

Version 1.1 recovered power at the same clock, outline and targets. It is the
release at commit d37cf0e, signed off by `make signoff` run 23 at 7f3e912
(record `runs/power_1_1.rst`) and by the release runs of run 24. Version 1.0,
at commit a72aa7e, was signed off by `make signoff` run 19 and the release
runs of run 20 (record `runs/make_signoff_3.rst`).

A fresh clone carries no tags, so the releases are named here by commit; the
annotated tags `v1.0` and `v1.1` mark them where tags were fetched. Each
release is rebuilt and signed off again by checking out its commit and running
`make signoff` in a clean checkout, and its figures are in `runs/signoff.csv`
of that commit. Release 1.2's `make signoff` rebuilds release 1.1's databases
as its start, since 1.1's sources and scripts stay as they are.

## Targets and measured results

Every 1.2 figure below comes from run 26 (`make signoff` at commit edde3a6),
the 1.1 figure from run 23 (at 7f3e912) and the 1.0 figure from run 19 (at
the commit of release 1.0, a72aa7e). The tile of release 1.2 is release 1.1's, rebuilt and
signed off again in run 26. The last column names the report: the sign-off
command's, or the own checks (`make -k eco-checks` in the same run, on the
tile and the ECO's top).

Every target in the table is met and closed at both levels, and nothing stands
in `signoff/pending` or `tb/pending`. The open points are the weaknesses listed
under Not run, estimated and weak points.

| Target | Limit | Release 1.2 (run 26) | Release 1.1 (run 23) | Release 1.0 (run 19) | From |
| --- | --- | --- | --- | --- | --- |
| power, tile, TT on the workload | at most 10.83 mW (1.1's goal) | 10.82 mW | 10.82 mW | 11.77 mW | tile sign-off, power and goals |
| power, top with 16 tiles | at most 196.0 mW (1.1's goal) | 184.71 mW | 184.68 mW | 213.1 mW | top sign-off, power and goals (1.2: the ECO top) |
| compute clock, tile, setup at SS | 888.9 ps | +2.5 ps slack | +2.5 ps slack | +3.2 ps | tile sign-off, slack |
| compute clock, top, setup at SS | 888.9 ps | +73.2 ps slack | +73.7 ps slack | +88.6 ps | top sign-off, slack |
| fabric clock | 4.0 ns | met | met | met | top sign-off, slack |
| hold, all modes and corners | 0 | tile +1.7 ps, top +10.0 ps | tile +1.7 ps, top +10.0 ps | +2.3, +9.9 ps | both sign-offs, slack |
| scan shift at 100 MHz | 10 ns | tile +3.67 ns, top +0.25 ns setup at SS | tile +3.67 ns, top +0.26 ns setup at SS | +3.66, +0.17 ns | both sign-offs, slack |
| setup and hold uncertainty | 27 ps, 8 ps | in the constraints; sdc check passes | in the constraints; sdc check passes | the same | both sign-offs, sdc |
| port budgets (code_in 355, obs 445, code_out 310 ps, AHB 2.0 ns) | as given | sdc and slack checks pass at the top | sdc and slack checks pass at the top | the same | top sign-off |
| latency, pin to pin | at most 12 cycles | 12 cycles, checked at the ports | 12 cycles, checked at the ports | 12 | bench, both sign-offs |
| throughput | 16 codes a cycle | 16 | 16 | 16 | bench, goals check at the top |
| outline | a strip of about 5:1 | die 737.424 x 148.5 um, 4.97:1, frozen | die 737.424 x 148.5 um, 4.97:1 | the same | floorplan check |
| die area, tile | at most 5,000 um2 | 4,895.1 um2 (37.152 x 131.76 um) | 4,895.1 um2 (37.152 x 131.76 um) | the same | tile sign-off, goals |
| die area, top | at most 112,000 um2 | 109,507 um2 | 109,507 um2 | the same | top sign-off, goals |
| tile starting utilisation | 58% | 57.66% | 57.66% | 57.68% | budget check |
| channel width | at most 10 um | 3.888 um, all 15 | 3.888 um, all 15 | the same | channel check |
| SLVT share | at most 35% a level | tile 5.5%, top 5.8% | tile 5.5%, top 5.9% | 14.8%, 7.9% | budget check |
| insertion delay | at most 595 ps | 421.7 to 441.6 ps at SS | 422.2 to 442.1 ps at SS | 400.6 to 431.4 ps | flat timing check |
| skew across all tiles | at most 100 ps | 19.9 ps at SS | 19.9 ps at SS | 30.8 ps | flat timing check |
| wrap launch and capture registers | within 35 ps | 11.9 ps | 11.9 ps | 11.6 ps | flat timing check |
| port registers of all tiles | within 30 ps of their mean | 10.0 ps | 10.0 ps | 18.1 ps | flat timing check |
| hold buffers | under 8% of cell area | tile 2.29%, top 6.72% | tile 2.29%, top 6.87% | 2.70%, 4.17% | budget check |
| static IR drop | 3% a rail (tile 1.0%, top 2.0%) | tile 0.44%, top 0.72% | tile 0.44%, top 0.72% | 0.35%, 1.72% | both sign-offs, ir |
| channel nets: same offsets, length within 2 um | all nets | all 4,605: 3.920 to 3.968 um, no buffer | all 4,605: 3.920 to 3.968 um, no buffer | the same | channel check |
| flat timing, neighbour and wrap paths | setup at SS, hold at SS and FF | wrap setup +308.7 ps, worst hold +15.8 ps (history, FF) | wrap setup +308.7 ps, worst hold +15.8 ps (history, FF) | +280.5, +18.0 ps | flat timing check |
| flat timing, every path of the array | setup at SS, hold at SS and FF | setup +10.1 ps, hold +10.5 ps (FF) | setup +10.1 ps, hold +10.5 ps (FF) | +7.8, +10.4 ps | flat timing check |
| scan | every flop on a chain but the reset synchronisers | tile 16 chains, top 18; 64 bits flushed through each | tile 16 chains, top 18; 64 bits flushed through each | the same | scan check |
| reset | no control output unknown after reset | met at both clocks and in shift | met at both clocks and in shift | met | reset check |
| coverage | 90% of lines and branches | tile 100%, 100%; top 99.2%, 99.1% | tile 100%, 100%; top 99.2%, 99.1% | the same | both sign-offs, coverage |
| mutants | 85% | tile 100%, top 96.7% (one survivor, below) | tile 100%, top 96.7% (one survivor, below) | the same | both sign-offs, mutants |

Timing figures that rest on the SRAMs use their typical-only Liberty and are
estimates. The top's drop is taken at feed points on its M9 straps, 50 um apart
for each rail, and the tile's from its own M6 pins; they add to 1.16% of the 3%.
The power figures come from a run without cell delays, so glitch power is not
counted. The memories' share of the top (8.9 mW) rests on their typical-only
Liberty and includes the specification's 2 mW a macro.

## Size

The requirements give the partition as about 430,000 placed cells. Built at
K = 11, the most that three coefficient sets in a bank allow (*Ibarra-DPD
specification*, Kernel), it has fewer, about 331,000 placed cells.

| Level | Synthesized cells | Placed cells | Copies | In the partition |
|---|---|---|---|---|
| `dpd_tile` | 18,042 | 20,072 | 16 | 321,152 |
| `dpd_top` (1.2, the ECO) | 6,688 | 10,253 | 1 | 10,253 |
| partition | | | | 331,405 |

Placed cells are the standard cells of the final layout, taps, end caps and
fill left out (budget check, run 26); synthesized cells are sign-off's size
figure, of the patched netlist for the top. Release 1.1's top had 6,559 and
9,937 (331,089 in the partition), and release 1.0's tile and top 19,761 and
9,221 placed cells.

## Hand-off views

`make handoff` collects, for the tile and the top, GDS, LEF, Liberty at SS, TT
and FF, the final netlist, SPEF for each corner and the SDC of the functional
and shift modes into `build/handoff/`, with a manifest of checksums and the
commit. The top's files of release 1.2 come from the ECO's database, and its
LEF is byte for byte release 1.1's. `make signoff` builds them after the
levels. *Ibarra-DPD integration notes* say what changed for firmware and for
integration, which views the sign-off runs read, which no run checks, and which
rest on the SRAMs' typical-only views.
For release 1.2 the set's manifest names commit 06280ac with a clean tree
(run 27).

## Not run, estimated and weak points

- Sign-off's antenna check is not applicable (the kit has no antenna rules),
  and so are its faults and rebuilt checks (nothing is listed). Its DRC deck
  runs on a sample of windows, as its notes say.
- SRAM timing and power use the kit's typical-only views: paths through the
  memories are estimates, and so is the memories' share of the top's power.
- Power is measured on one workload, the bench's, with tile 0's activity
  standing for every tile, and that workload captures at D = 0. Synthesis and
  layout priced the tile's power on the same workload's port activity, so the
  figure was tuned on the test that measures it. Glitch power is not counted.
- The tile's power goal is met by 0.01 mW (10.82 against 10.83 mW).
- The tile's own sign-off has setup slack of +2.5 ps and hold slack of +1.7 ps
  at SS, both on the history lanes, whose setup and hold limits lie only a few
  ps apart (`runs/power_1_1.rst`).
- The ECO's patch copies each changed endpoint's cone whole from the patched
  synthesis, so old gates that compute the same decode for unchanged endpoints
  are not shared. Only four cells that the RTL names are used in place.
- The ECO's choice of endpoints rests on structural and random comparisons and
  on SMT proofs of equality. Only the sign-off's equivalence of the final
  layout with the patched synthesis and RTL, which passed, shows the patch
  complete.
- The flow reads shift hold on the top's port paths 17.5 ps more optimistic
  than the flat timing check, since each averages a different set of registers
  for the ports' mean clock arrival. The ECO's hold stage covers it with a
  margin; the cause stays. The worst shift hold at FF in the flat check is
  +3.1 ps (`rst_n` into the compute reset's first stage, a path of 1.1).
- The top's hold buffers take 6.72% of its cell area, under the 8% limit.
- `make signoff` no longer runs the sign-off of release 1.1's top
  (`signoff/dpd_top.toml`); it builds that top as the ECO's start, and CI still
  runs its function checks. Release 1.1's top was signed off in runs 23 and 24.
- The router leaves three M5 spacing markers at the die edge (the pins of
  `code_in[32]`, `code_in[76]` and `code_out[118]` against VSS), in release
  1.1's route as in the ECO's. The sign-off deck does not report them.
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
  memory models. The wrappers are frozen RTL since release 1.2.
- No silicon, and no post-layout characterisation of the SRAMs.

## Later work

Each release is rebuilt from its commit: `git checkout a72aa7e` for 1.0,
`git checkout d37cf0e` for 1.1 or `git checkout 06280ac` for 1.2, then
`make signoff` in a clean checkout. A later change starts from
the latest release. Since release 1.2 the RTL, the testbench and the workload cases are locked as
released in 1.1, so a further change of function is another patch in `eco/`
and a further ECO on the routed database, with its own sign-off
configuration, `[frozen]` table and targets. A speed grade or a derivative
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
and coverage) on both levels and on the ECO's patched copy of the top, the
tile's flow through placement with the
equivalence proof of its placed netlist against the RTL, the early sign-off of
both levels, the top's flow through placement, the floorplan check and the
structure check, each with a planted bad input that it must refuse. It ends
with a line `N passed, N failed`.

Other targets:

| target | what it builds or runs |
|---|---|
| `make tile-all`, `make top-all` | each level of release 1.1 to GDS, LEF, Liberty, netlist, SPEF and SDC (`build/dpd_tile/`, `build/dpd_top/`) |
| `make eco-sources` | the patched copy of the RTL and testbench (`build/dpd_top_eco/src/`) |
| `make eco-all` | release 1.2's ECO on the routed 1.1 top, to GDS and views (`build/dpd_top_eco/`) |
| `make eco-frozen` | the ECO's `[frozen]` table, `signoff/dpd_top_eco.frozen.toml`, from its patch stage |
| `make handoff` | the hand-off set of the tile and the ECO's top in `build/handoff/`, with a manifest of checksums and the commit |
| `make signoff` | release 1.1's levels to GDS, the ECO, the sign-off command on the tile and the ECO's top, and the own checks |
| `make -k eco-checks`, `make -k eco-checks-bad` | the own checks (flat timing, channels, budgets, scan flush, reset) on the tile and the ECO's top, and each on its bad input; `checks` and `checks-bad` run them on release 1.1's top |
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
`tools/` name, and the z3 solver for the ECO's patch. Only a run of `signoff
run` that ends in SIGNOFF PASS for the tile and the ECO's top signs release 1.2
off.
