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

![The routed top of release 2.2 with its 16 tiles](runs/dpd_top_eco.png)

The routed tile: `runs/dpd_tile.png`; its 30 spare groups are marked in
`runs/dpd_tile_spares.png`. The top's west end with the change of release 2.2
marked (the two spare cells it took in green, the nine nets it routed again
in yellow): `runs/dpd_top_eco_change.png`.

## Release 2.2

Version 2.2 changes one rule of release 2.1. While a capture runs, every frame
strobe is dropped and counted in DROP_COUNT, so that every vector of a
capture's code window, and every vector behind an ADC word when the capture
delay matches the loop, is computed with one coefficient set. ID reads version
0x03; nothing else of the register map changes. The rule, its exact edges and
the proof that no swap can take effect inside the code window are in
*Ibarra-DPD interface*, Frame strobe and swap, and *Ibarra-DPD
specification*, Swap control, and what firmware sees is in *Ibarra-DPD
integration notes*, Changes in release 2.2.

The change is made in the metal layers of release 2.1's routed top with two of
its spare cells, a NAND2 in the swap control's accept term and an AO22 in the
read-back mux of ID bit 8 (*Ibarra-DPD specification*, Metal-only change of
release 2.2). The tile, every cell of the top with its fill and taps, the
outline, the pins and their order, the clock tree and the power grid are
release 2.1's. `rtl/`, `tb/`, the limits and the test cases stay release
2.1's; the change is the patch in `eco/` (RTL and testbench), which make
applies to a copy. The build inputs of both levels are unchanged from 9f998f3,
so make rebuilds release 2.1's routed top as the change's start. The review's
findings are *Ibarra-DPD design review*, rows 57 to 67, and the record is
`runs/eco_2_2.rst`.

`make signoff` from a clean clone of commit 3490ac9 (run 37, with
`--record`) built the tile and release 2.1's top from their sources, made the
change on that routed top and ended in SIGNOFF PASS for `dpd_tile` (27
checks), release 2.1's top `dpd_top` (29 checks) and the changed top
`dpd_top_eco` (30 checks, with its frozen check: 0 cells added, removed, moved
or resized, 9 nets rerouted against a bound of 18). The rebuilt tile's GDS
(its dates aside), LEF and netlist are release 2.1's, and the rebuilt top is
run 33's byte for byte. The hand-off check passed, and every own check on the
changed top passed but one item of the reset check, which fails on release
2.1's final netlist too (see Not run, estimated and weak points); each check
failed on its planted bad input. The spare reach of the NAND2 and the AO22,
the two types that the change used, is no longer within 20 um everywhere.
The commits after 3490ac9 change the documents, the records, CI and a
hand-written mutant run (`make strobe-mutants`), and no build input.

Release 2.2 is commit e826997 (tag `v2.2`, where tags were fetched). In the
clean clone that ran run 37, `make handoff` at e826997 collected the hand-off
set with a manifest naming that commit and a clean tree, rebuilding no stage,
`make handoff-check` passed, and the sign-off command's release runs
(`--release`, run 38) on that build ended in SIGNOFF PASS for the tile (28
checks), the changed top (31 checks) and release 2.1's top (30 checks) with
nothing open. The commits after
e826997 change only the README, the design review's wording and the records
in `runs/`.

## Releases

Releases 1.0, 1.1 and 1.2 run at 1.125 GHz, and 2.0, 2.1 and 2.2 at 1.2 GHz.
Each is rebuilt and signed off again by checking out its commit and running
`make signoff` in a clean checkout, and its figures are in `runs/signoff.csv`
of that commit.

| Release | Commit | What it added | Signed off by |
|---|---|---|---|
| 2.2 | e826997 | frame strobes dropped during a capture, ID 0x03, as a metal-only change with two spare cells on 2.1's routed top | `make signoff` run 37 at 3490ac9, release runs 38 (`runs/eco_2_2.rst`) |
| 2.1 | 9f998f3 | spare cells at both levels, memories idle in scan shift, no router markers | `make signoff` run 33 at d3c6c40, release runs 34 (`runs/release_2_1.rst`) |
| 2.0 | cc4c324 | the 1.2 GHz speed grade, with the capture delay in the RTL | `make signoff` run 30 at d4ea4d2, release runs 31 (`runs/speed_2_0.rst`) |
| 1.2 | 06280ac | the capture delay, as a functional ECO on 1.1's routed top | `make signoff` run 26 at edde3a6, release runs 27 (`runs/eco_1_2.rst`) |
| 1.1 | d37cf0e | power recovery at the same clock and outline | `make signoff` run 23 at 7f3e912, release runs 24 (`runs/power_1_1.rst`) |
| 1.0 | a72aa7e | the first release | `make signoff` run 19, release runs 20 (`runs/make_signoff_3.rst`) |

A fresh clone carries no tags, so the releases are named here by commit; the
annotated tags `v1.0`, `v1.1`, `v1.2`, `v2.0`, `v2.1` and `v2.2` mark them
where tags were fetched.

## Targets and measured results

Every 2.2 figure comes from run 37 (`make signoff` at commit 3490ac9), every
2.1 figure from run 33 (at d3c6c40). The tile's figures are the same in both,
since its layout is byte for byte release 2.1's; the top's are those of the
changed top (`dpd_top_eco`). The last column names the report: the sign-off
command's, or the own checks (`make -k eco-checks` and `make -k
handoff-check` in the same run). Every target is met at both levels but two: one item of the reset check on the changed top's final netlist, and the spare reach of the two types that the change used. Both stand as the project's own rows in `signoff/pending` with their figures and causes; no sign-off check is pending.

| Target | Limit | Release 2.2 (run 37) | Release 2.1 (run 33) | From |
| --- | --- | --- | --- | --- |
| compute clock, tile, setup at SS | 833.33 ps | +2.0 ps slack | +2.0 ps | tile sign-off, slack |
| compute clock, top, setup at SS | 833.33 ps | +43.9 ps slack | +43.9 ps | top sign-off, slack |
| fabric clock | 4.0 ns | met | met | top sign-off, slack |
| hold, all modes and corners | 0 | tile +1.6 ps, top +10.1 ps | tile +1.6 ps, top +10.1 ps | both sign-offs, slack |
| scan shift at 100 MHz | 10 ns | tile +3.68 ns, top +0.25 ns setup at SS | the same | both sign-offs, slack |
| scan_en edges in shift (tester 0 to 2.0 ns) | 0 | setup +768.7 ps (SS), hold +69.2 ps (FF) | the same | scan enable check |
| setup and hold uncertainty, OCV | 27 ps, 8 ps, 5% | in the constraints; sdc check passes | the same | both sign-offs, sdc |
| port budgets (code_in 355, obs 445, code_out 310 ps, AHB 2.0 ns) | as given, in ps | sdc and slack checks pass at the top | the same | top sign-off |
| latency, pin to pin | 12 cycles | 12 cycles, checked at the ports | 12 | bench, both sign-offs |
| throughput | 16 codes a cycle, K = 11 | 16 | 16 | bench, goals check at the top |
| metal-only change | no cell added, removed, moved or resized; base layers, clock tree, pins, pin order and outline kept | 0, 0, 0, 0; 9 nets rerouted (at most 18); frozen check passes | not applicable | ECO sign-off, frozen and goals |
| tile GDS, LEF and netlist | release 2.1's | equal (GDS with its dates zeroed) | not applicable | hand-off check |
| outline and footprint | release 1.2's | die 737.424 x 148.5 um, tile 37.152 x 131.76 um | the same | both sign-offs, goals |
| LEF size, pin names, layers and positions, pin order | equal to release 1.2's | tile 663 pins, top 640 pins, 448 pin order rows: equal | equal | hand-off check |
| tile starting utilisation, before spares | 58% | 57.83% | 57.83% | budget check |
| spare cells, share of cell area | 1% to 2% a level | tile 1.50%, top 1.66%, two of the top's used | tile 1.50%, top 1.66% | spare check |
| spare reach, every type | 20 um | tile 13.8 um; top 18.3 um, but NAND2 24.8 um and AO22 25.1 um from the unused ones: not met for those two | tile 13.8 um, top 18.3 um | spare check |
| memories in scan shift | idle, contents kept | 0 words changed, clock pins still | the same | memory scan check, memory bench |
| router markers | none aimed at | tile 0, top 0 | tile 0, top 0 | route logs, routing check |
| channel width | at most 10 um | 3.888 um, all 15 | 3.888 um | channel check |
| SLVT share | at most 35% a level | tile 7.6%, top 6.9% | tile 7.6%, top 6.9% | budget check |
| hold buffers | under 8% of cell area | tile 2.47%, top 5.13% | tile 2.47%, top 5.13% | budget check |
| insertion delay | at most 595 ps | 411.8 to 438.6 ps at SS | the same | flat timing check |
| skew across all tiles | at most 100 ps | 26.7 ps at SS | 26.7 ps | flat timing check |
| wrap launch and capture registers | within 35 ps | 19.6 ps | 19.6 ps | flat timing check |
| port registers of all tiles | within 30 ps of their mean | 13.4 ps | 13.4 ps | flat timing check |
| static IR drop | tile 1.0%, top 2.0% | tile 0.36%, top 0.88% | tile 0.36%, top 0.88% | both sign-offs, ir |
| flat timing, wrap setup | setup at SS | +248.7 ps | +248.7 ps | flat timing check |
| flat timing, every path of the array | setup at SS, hold at SS and FF | setup +17.8 ps, hold +10.2 ps (FF) | the same | flat timing check |
| power, tile, TT on the workload at the clock | at most 12.1 mW | 11.64 mW | 11.64 mW | tile sign-off, power and goals |
| power, top with 16 tiles | at most 206.9 mW | 197.95 mW | 197.95 mW | top sign-off, power and goals |
| scan | every flop on a chain but the reset synchronisers and spares | tile 16 chains, top 18; 496 spare flops off the chains | the same | scan check |
| reset | no control output unknown after reset | fabric outputs and tile registers known; `scan_out[17]` unknown at all 8 shift edges on the final netlist: not met | met (synthesized netlists) | reset check |
| coverage | 90% of lines and branches | tile 100%, 100%; top 99.2%, 99.1% | tile 100%, 100%; top 99.2%, 99.1% | both sign-offs, coverage |
| mutants | 85% | tile 100%, top 96.7%; the new terms' five hand-written mutants caught | tile 100%, top 96.7% | both sign-offs, mutants |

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
fill left out, as sign-off counts them (run 33), spares included. Release
2.2's changed top has the same cells (run 37). Release 2.0 had 20,502 and 9,630 (run 30). Release 1.2 had 20,072 placed
cells a tile and 10,253 in its ECO top, 331,405 in the partition.

## Hand-off views

`make handoff` collects, for the tile and the top, GDS, LEF, Liberty at SS, TT
and FF, the final netlist, SPEF for each corner and the SDC of the functional
and shift modes into `build/handoff/`, with a manifest of checksums and the
commit. From release 2.2 the top's files come from the changed top
(`build/dpd_top_eco/`). For release 2.2 the manifest names commit e826997
with a clean tree (run 38), and for release 2.1 it named 9f998f3 (run 34).
`make handoff-check` compares both LEFs' size and pins, and the pin order
file, with release 1.2's (`flow/reference/`, `doc/pin_order.csv`), and the
tile's GDS (with the stream's dates zeroed), LEF and netlist with the digests
of release 2.1's hand-off set (`flow/reference/dpd_tile_2_1.sha256`).
`make signoff` builds and checks them after the levels.
*Ibarra-DPD integration notes* say what changed for integration, which views
the sign-off runs read, which no run checks, and which rest on the SRAMs'
typical-only views.

## Not run, estimated and weak points

- Sign-off's antenna check is not applicable (the kit has no antenna rules),
  and so are its faults and rebuilt checks (nothing is listed), and the frozen
  check at the tile and at release 2.1's top. Its DRC deck runs on a sample of
  windows, as its notes say.
- Release 2.2's reset check on the changed top's final netlist fails one of
  its three items: `scan_out[17]` is unknown at all eight shift edges after
  reset. The last flip-flops of chain 17 are the capture engine's deskew
  registers, which have no reset and are clocked only during a capture, so
  they stay unknown until a capture or a shift fills them. Release 2.1's final
  netlist fails the same item (the check ran only on synthesized netlists
  until now), and a metal-only change can't reorder the chain. The item was
  written for synthesized netlists; it stays in as a listed miss.
- After release 2.2 the spare reach of 20 um is no longer met for the NAND2
  and the AO22 at the top: 162 and 220 cells lie farther from an unused one
  (worst 24.8 and 25.1 um). The other types keep their reach.
- No bench test shows back-to-back captures holding off a swap, and the bench
  finds edge e from code word 0, so the interface's "one edge after the
  command reaches the `clk` side" is derived, not tested (design review, rows
  64 and 67).
- Sign-off allows twelve bench runs, so release 2.2's three strobe tests run
  as one (`capture_strobes`), and `delay_register` and `delay_write` as one.
  The runs take about 40 to 50 s in all against the 40 s at which the command
  notes that gatesim and mutants slow down.
- The sign-off command's mutant draw took none of release 2.2's new terms;
  `make strobe-mutants` kills five hand-written ones (the capture term
  dropped, inverted or moved to the code write enable, capture drops left
  uncounted, ID at 0x02).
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
- Before release 2.2 the top's spare reach was 18.3 of 20 um at the band's
  north edge, and it still is for the types that the change left alone.
- The two capture SRAM wrappers repeat each other's structure, as do the two
  memory models.
- No silicon, and no post-layout characterisation of the SRAMs.

## Later work

Each release is rebuilt from its commit (see Releases). A later change starts
from the latest release. Release 2.2's rule is a patch in `eco/` on the locked
RTL and testbench of release 2.1, and a later full-layer release would fold it
into the RTL and testbench, as release 2.0 did with release 1.2's. The capture
delay ECO of release 1.2, its patches, stages and sign-off configuration, are
at commit 06280ac.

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
and coverage) on both levels, the bench on release 2.2's patched copy of the
RTL and testbench with the hand-written mutants of its new terms, the tile's
flow through placement with the
equivalence proof of its placed netlist against the RTL, the early sign-off of
both levels, the top's flow through placement, the floorplan check and the
structure check, each with a planted bad input that it must refuse. It ends
with a line `N passed, N failed`. A dry run from a clean clone of d4ea4d2 with
an empty HOME gave 14 passed, 0 failed, in 19 minutes (release 2.0). A dry
run of d3c6c40 (release 2.1) failed the structure check on the new memory
enables, which c6089ac fixes. A dry run from a clean clone of 230cf47 with an
empty HOME, which adds the memory bench, gave 15 passed, 0 failed, in 22
minutes, and one of 6f5aed8 (after release 2.1's records) gave 15 passed,
0 failed, in 21 minutes. A dry run from a clean clone of 87aedab (release
2.2's steps in) with an empty HOME gave 18 passed, 0 failed, in 24 minutes,
while the release's `make signoff` run shared the machine.

Other targets:

| target | what it builds or runs |
|---|---|
| `make tile-all`, `make top-all` | each level to GDS, LEF, Liberty, netlist, SPEF and SDC (`build/dpd_tile/`, `build/dpd_top/`) |
| `make handoff` | the hand-off set of both levels in `build/handoff/`, with a manifest of checksums and the commit |
| `make handoff-check`, `make handoff-check-bad` | both LEFs' size and pins and the pin order against release 1.2's, and the same on planted faults |
| `make signoff` | both levels to GDS, release 2.2's change on the routed top, the sign-off command on the tile, release 2.1's top and the changed top, the hand-off set and its check, and the own checks on the changed top |
| `make eco-sources`, `make eco-all`, `make eco-picture` | the patched copy of the RTL and testbench, the change on release 2.1's routed top to GDS and views (`build/dpd_top_eco/`), and its pictures |
| `make -k checks`, `make -k checks-bad` | the own checks (flat timing, channels, budgets, scan enable, scan flush, memories in shift, reset, spares), and each on its bad input |
| `make -k eco-checks`, `make -k eco-checks-bad` | the same on the changed top's layout and final netlist, with the spare check given the change's list of used spares |
| `make strobe-test`, `make strobe-mutants` | the strobe tests of the patched bench in the simulator, and on each hand-written mutant of release 2.2's new terms |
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
`tools/` name. Only a run of `signoff run` that ends in SIGNOFF PASS signs a
release off: for release 2.2, on the tile, release 2.1's top and the changed
top (`dpd_top_eco`).
