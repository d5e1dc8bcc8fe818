# Ibarra-DPD

Ibarra-DPD is the DAC predistortion partition of one channel of an RF-sampling
DAC, on ASAP7 at a 1.2 GHz compute clock (19.2 GS/s). It is a strip of 16
identical hardened tiles (`dpd_tile`), one for each phase of the 16 codes that
the DAC takes every compute cycle, with a top (`dpd_top`) at the west end that
holds the AHB-Lite slave, two coefficient banks, the loader, swap control and a
capture engine with its two capture SRAMs. Each tile computes a truncated
Volterra kernel of memory depth three (three linear terms and eleven nonlinear
products) with a 12-cycle latency from pin to pin, and the row produces 16
corrected codes every cycle with no stall.

![The routed top of release 2.1 with its 16 tiles](runs/dpd_top.png)

The routed tile: `runs/dpd_tile.png`; its 30 spare groups are marked in
`runs/dpd_tile_spares.png`.

## Release 2.1

Version 2.1 is a full-layer revision of release 2.0 at the same 833.33 ps,
outline, pins, pin order and register interface (ID version 0x02), with the
tile's RTL unchanged. It adds spare cells to both levels (30 groups of 13 in
each tile, 1.50% of its cell area, and 16 groups at the top, 1.66%), keeps
every memory idle in scan shift and at the edges after it with the resets
held, and clears the router's three M5 markers at the die edge. The spare mix
is derived in *Ibarra-DPD specification*, Spare cells, the memories' rule in
its Memories section and in *Ibarra-DPD interface*, Scan and memories, and
the review's findings are *Ibarra-DPD design review*, rows 48 to 56. The
record is `runs/release_2_1.rst`.

`make signoff` from a clean clone of commit d3c6c40 (run 33, with `--record`)
built both levels from their sources and ended in SIGNOFF PASS for `dpd_tile`
(27 checks) and `dpd_top` (29 checks), with the hand-off check and every own
check passing, and each of them failing on its planted bad input. The
commit 8f3aaf3 records that run. The commits between d3c6c40 and 8f3aaf3
change the structure check and its bad case, which CI runs, and the
specification's text, and no layout.

Release 2.1 is commit 9f998f3 (tag `v2.1`, where tags were fetched). In the
clean clone that ran run 33, `make handoff` at 9f998f3 collected the hand-off
set with a manifest naming that commit and a clean tree, rebuilding no stage,
`make handoff-check` passed, and the sign-off command's release runs
(`--release`, run 34) on that build ended in SIGNOFF PASS for both levels with
nothing open. From 8f3aaf3 to 9f998f3 only the README and the version line
of the hand-off manifest's header changed, and the commits after 9f998f3
change only the README and the records in `runs/`.

## Release 2.0

Version 2.0 (commit cc4c324) is the 1.2 GHz speed grade of release 1.2,
signed off by `make signoff` run 30 and release runs 31
(`runs/speed_2_0.rst`).

## Releases

Releases 1.0, 1.1 and 1.2 run at 1.125 GHz, and 2.0 and 2.1 at 1.2 GHz. Each is rebuilt and signed off
again by checking out its commit and running `make signoff` in a clean
checkout, and its figures are in `runs/signoff.csv` of that commit.

| Release | Commit | What it added | Signed off by |
|---|---|---|---|
| 2.1 | 9f998f3 | spare cells at both levels, memories idle in scan shift, no router markers | `make signoff` run 33 at d3c6c40, release runs 34 (`runs/release_2_1.rst`) |
| 2.0 | cc4c324 | the 1.2 GHz speed grade, with the capture delay in the RTL | `make signoff` run 30 at d4ea4d2, release runs 31 (`runs/speed_2_0.rst`) |
| 1.2 | 06280ac | the capture delay, as a functional ECO on 1.1's routed top | `make signoff` run 26 at edde3a6, release runs 27 (`runs/eco_1_2.rst`) |
| 1.1 | d37cf0e | power recovery at the same clock and outline | `make signoff` run 23 at 7f3e912, release runs 24 (`runs/power_1_1.rst`) |
| 1.0 | a72aa7e | the first release | `make signoff` run 19, release runs 20 (`runs/make_signoff_3.rst`) |

A fresh clone carries no tags, so the releases are named here by commit; the
annotated tags `v1.0`, `v1.1`, `v1.2`, `v2.0` and `v2.1` mark them where tags were fetched.

## Targets and measured results

Every 2.1 figure comes from run 33 (`make signoff` at commit d3c6c40), every
2.0 figure from run 30 (at d4ea4d2). The last column names the report: the
sign-off command's, or the own checks (`make -k checks` and `make -k
handoff-check` in the same run). Every target is met at both levels.

| Target | Limit | Release 2.1 (run 33) | Release 2.0 (run 30) | From |
| --- | --- | --- | --- | --- |
| compute clock, tile, setup at SS | 833.33 ps | +2.0 ps slack | +2.4 ps | tile sign-off, slack |
| compute clock, top, setup at SS | 833.33 ps | +43.9 ps slack | +50.4 ps | top sign-off, slack |
| fabric clock | 4.0 ns | met | met | top sign-off, slack |
| hold, all modes and corners | 0 | tile +1.6 ps, top +10.1 ps | tile +2.7 ps, top +9.5 ps | both sign-offs, slack |
| scan shift at 100 MHz | 10 ns | tile +3.68 ns, top +0.25 ns setup at SS | tile +3.69 ns, top +0.26 ns | both sign-offs, slack |
| scan_en edges in shift (tester 0 to 2.0 ns) | 0 | setup +768.7 ps (SS), hold +69.2 ps (FF) | not checked | scan enable check |
| setup and hold uncertainty, OCV | 27 ps, 8 ps, 5% | in the constraints; sdc check passes | the same | both sign-offs, sdc |
| port budgets (code_in 355, obs 445, code_out 310 ps, AHB 2.0 ns) | as given, in ps | sdc and slack checks pass at the top | the same | top sign-off |
| latency, pin to pin | 12 cycles | 12 cycles, checked at the ports | 12 | bench, both sign-offs |
| throughput | 16 codes a cycle, K = 11 | 16 | 16 | bench, goals check at the top |
| outline and footprint | release 1.2's | die 737.424 x 148.5 um, tile 37.152 x 131.76 um | the same | both sign-offs, goals |
| LEF size, pin names, layers and positions, pin order | equal to release 1.2's | tile 663 pins, top 640 pins, 448 pin order rows: equal | equal | hand-off check |
| tile starting utilisation, before spares | 58% | 57.83% | 57.83% | budget check |
| spare cells, share of cell area | 1% to 2% a level | tile 1.50%, top 1.66% | none | spare check |
| spare reach, every type | 20 um | tile 13.8 um, top 18.3 um | none | spare check |
| memories in scan shift | idle, contents kept | 0 words changed, clock pins still | not met | memory scan check, memory bench |
| router markers | none aimed at | tile 0, top 0 | tile 0, top 3 | route logs, routing check |
| channel width | at most 10 um | 3.888 um, all 15 | 3.888 um | channel check |
| SLVT share | at most 35% a level | tile 7.6%, top 6.9% | tile 6.5%, top 6.6% | budget check |
| hold buffers | under 8% of cell area | tile 2.47%, top 5.13% | tile 2.56%, top 5.41% | budget check |
| insertion delay | at most 595 ps | 411.8 to 438.6 ps at SS | 402.1 to 440.9 ps | flat timing check |
| skew across all tiles | at most 100 ps | 26.7 ps at SS | 38.7 ps | flat timing check |
| wrap launch and capture registers | within 35 ps | 19.6 ps | 19.9 ps | flat timing check |
| port registers of all tiles | within 30 ps of their mean | 13.4 ps | 21.9 ps | flat timing check |
| static IR drop | tile 1.0%, top 2.0% | tile 0.36%, top 0.88% | tile 0.40%, top 0.82% | both sign-offs, ir |
| flat timing, wrap setup | setup at SS | +248.7 ps | +260.8 ps | flat timing check |
| flat timing, every path of the array | setup at SS, hold at SS and FF | setup +17.8 ps, hold +10.2 ps (FF) | +12.1, +10.0 ps | flat timing check |
| power, tile, TT on the workload at the clock | at most 12.1 mW | 11.64 mW | 11.56 mW | tile sign-off, power and goals |
| power, top with 16 tiles | at most 206.9 mW | 197.95 mW | 196.78 mW | top sign-off, power and goals |
| scan | every flop on a chain but the reset synchronisers and spares | tile 16 chains, top 18; 496 spare flops off the chains | the same, no spares | scan check |
| reset | no control output unknown after reset | met | met | reset check |
| coverage | 90% of lines and branches | tile 100%, 100%; top 99.2%, 99.1% | the same | both sign-offs, coverage |
| mutants | 85% | tile 100%, top 96.7% | the same | both sign-offs, mutants |

The power goals are release 1.2's energy a cycle at 1.2 GHz plus 5%
(*Ibarra-DPD specification*, Power), and the workload's activity comes from
the bench at the 833.33 ps period. Timing figures that rest on the SRAMs use
their typical-only Liberty and are estimates. The top's drop is taken at feed
points on its M9 straps, 50 um apart for each rail, and the tile's from its
own M6 pins; they add to 1.22% of the 3%. The power figures come from a run
without cell delays, so glitch power is not counted. The memories' share of
the top rests on their typical-only Liberty and includes the specification's
2 mW a macro.

## Size

The requirements give the partition as about 430,000 placed cells. Built at
K = 11, the most that three coefficient sets in a bank allow (*Ibarra-DPD
specification*, Kernel), it has fewer, about 344,000 placed cells.

| Level | Synthesized cells | Placed cells | Copies | In the partition |
|---|---|---|---|---|
| `dpd_tile` | 18,233 | 20,888 | 16 | 334,208 |
| `dpd_top` | 6,627 | 9,667 | 1 | 9,667 |
| partition | | | | 343,875 |

Placed cells are the standard cells of the final layout, taps, end caps and
fill left out, as sign-off counts them (run 33), spares included. Release 2.0 had 20,502 and 9,630 (run 30). Release 1.2 had 20,072 placed
cells a tile and 10,253 in its ECO top, 331,405 in the partition.

## Hand-off views

`make handoff` collects, for the tile and the top, GDS, LEF, Liberty at SS, TT
and FF at the new clock, the final netlist, SPEF for each corner and the SDC
of the functional and shift modes into `build/handoff/`, with a manifest of
checksums and the commit; for release 2.1 the manifest names commit 9f998f3
with a clean tree (run 34), and for release 2.0 it named cc4c324 (run 31).
`make handoff-check` compares both LEFs' size and
pins, and the pin order file, with release 1.2's (`flow/reference/`,
`doc/pin_order.csv`). `make signoff` builds and checks them after the levels.
*Ibarra-DPD integration notes* say what changed for integration, which views
the sign-off runs read, which no run checks, and which rest on the SRAMs'
typical-only views.

## Not run, estimated and weak points

- Sign-off's antenna check is not applicable (the kit has no antenna rules),
  and so are its faults, rebuilt and frozen checks (nothing is listed). Its
  DRC deck runs on a sample of windows, as its notes say.
- SRAM timing and power use the kit's typical-only views: paths through the
  memories are estimates, and so is the memories' share of the top's power.
- Power is measured on one workload, the bench's, with tile 0's activity
  standing for every tile, and that workload captures at D = 0. Synthesis and
  layout priced the tile's power on the same workload's port activity, so the
  figure was tuned on the test that measures it. Glitch power is not counted.
- The tile's own sign-off has setup slack of +2.0 ps and hold slack of +1.6
  ps (run 33), and a wrap feedthrough keeps about 3 ps of its 27 ps in the tile's own
  constraints (*Ibarra-DPD specification*, Budgets).
- The router's timing reads the wrap feedthrough of the tile about 18 ps
  short after every stage, as it read 15.5 ps short in release 1.2, because it
  takes the two ports' mean clock arrival with the derate on different sides.
  Sign-off's slack check passes the same ports; the cause in the flow stays.
- The top's power goal scales the SRAMs' fixed 8 mW with the clock, which
  makes it 0.6 mW looser than scaling only the clocked part (design review,
  row 44); the top draws 197.95 mW (run 33) against either.
- The worst hold at FF in the flat check is +10.2 ps in both modes (run 33).
- The rtl check proves the next state of 1,666 of the tile's 2,875
  registers; about 1,200 of its 8,944 compare points rest on 64 random runs of
  20,000 cycles (1,209 in run 30, 1,205 in run 32a).
- One top mutant survives (the first stage of the capture engine's command
  synchroniser inverted). The receiver's `seen` register follows the
  synchronised toggle in reset, so the inversion cancels after any reset; no
  bench test of a reset block can tell them apart.
- Capture cycles of a scan test with the resets released can still read and
  write the memories; only shift, and the edges after it with the resets held,
  leave them unchanged (*Ibarra-DPD interface*, Scan and memories).
- At a release the extra memory bench counts for neither coverage nor
  mutants, so the new logic's mutants rest on `make memory-mutants` and the
  memory scan check. The RTL bench sees contents only; the clock gates'
  wiring is checked only on the netlist.
- The top's spare reach is 18.3 of 20 um at the band's north edge.
- The two capture SRAM wrappers repeat each other's structure, as do the two
  memory models.
- No silicon, and no post-layout characterisation of the SRAMs.

## Later work

Each release is rebuilt from its commit (see Releases). A later
change starts from the latest release, with its RTL, testbench and workload
cases as they stand here. The capture delay ECO of release 1.2, its patches,
stages and sign-off configuration, are at commit 06280ac.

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
with a line `N passed, N failed`. A dry run from a clean clone of d4ea4d2 with
an empty HOME gave 14 passed, 0 failed, in 19 minutes (release 2.0). A dry
run of d3c6c40 (release 2.1) failed the structure check on the new memory
enables, which c6089ac fixes. A dry run from a clean clone of 230cf47 with an
empty HOME, which adds the memory bench, gave 15 passed, 0 failed, in 22
minutes, and one of 6f5aed8 (after release 2.1's records) gave 15 passed,
0 failed, in 21 minutes.

Other targets:

| target | what it builds or runs |
|---|---|
| `make tile-all`, `make top-all` | each level to GDS, LEF, Liberty, netlist, SPEF and SDC (`build/dpd_tile/`, `build/dpd_top/`) |
| `make handoff` | the hand-off set of both levels in `build/handoff/`, with a manifest of checksums and the commit |
| `make handoff-check`, `make handoff-check-bad` | both LEFs' size and pins and the pin order against release 1.2's, and the same on planted faults |
| `make signoff` | both levels to GDS, the sign-off command on each, the hand-off set and its check, and the own checks |
| `make -k checks`, `make -k checks-bad` | the own checks (flat timing, channels, budgets, scan enable, scan flush, memories in shift, reset, spares), and each on its bad input |
| `make memory-test` | the memory bench (`tests/bench/memory_idle_tb.sv`) on the RTL in the simulator: memories idle in scan shift and at the first edge of each port's reset |
| `make memory-mutants` | the memory bench on each hand-written mutant of the memory wrappers' idle terms, each of which it must catch, and on the two wiring mutants that only the netlist check sees (`make check-memory-scan-bad`) |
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
`tools/` name. Only a run of `signoff run` that ends in SIGNOFF PASS for the
tile and the top signs a release off.
