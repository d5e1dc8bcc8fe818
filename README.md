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

![The routed top of release 2.3 with its 16 tiles](runs/dpd_top.png)

The routed tile: `runs/dpd_tile.png`; its 30 spare groups are marked in
`runs/dpd_tile_spares.png`, and the top's 16 in `runs/dpd_top_spares.png`.

## Release 2.3

Version 2.3 (commit b33db5b) is a base-layer revision of the top on release 2.1's tile. It
takes release 2.2's rule into the RTL (while a capture runs, every frame
strobe is dropped and counted, and ID reads version 0x03), so firmware sees
release 2.2's function. It differs from 2.2 only in what the ports show in
scan and reset (*Ibarra-DPD interface*, Scan and memories), and it clears
release 2.2's two listed misses:

- Every scan output is known before the first shift edge after reset and at
  the first eight shift edges of its chain's clock, at both levels. The top's
  chains end in nine flip-flops that the reset clears with nothing unknown one
  level behind them, and the top fills the tiles' capture and load
  feedthrough, which end tile chains 1 and 2, and its own deskew with known
  values while it holds the tiles' reset (*Ibarra-DPD specification*, Scan).
- The top's spares are all unused and placed again by release 2.1's rule,
  every type within 18.3 um of every cell.

The general part of release 2.2's change flow stays for the next metal-only
change on this top (see Building and testing); release 2.2's own patches and
query leave the tree. The review's findings are *Ibarra-DPD design review*,
rows 68 to 79, and the record is `runs/respin_2_3.rst`.

`make signoff` from a clean clone of commit a57cf0e (run 40, with
`--record`, 42 minutes) ended in SIGNOFF PASS for `dpd_tile` (27 checks) and
`dpd_top` (29 checks). The rebuilt tile's GDS, LEF and netlist are release
2.1's byte for byte, the top's LEF and pin order are release 1.2's (hand-off
check), every own check passed on the final layouts and netlists of both
levels, and each check failed on its planted bad input. `signoff/pending` is
empty. The commits after a57cf0e change the documents, the records, CI and
the placed tile's equivalence check, and no build input of `make signoff`.

Release 2.3 is commit b33db5b (tag `v2.3`, where tags were fetched). In the
clean clone that ran run 40, `make handoff` at b33db5b collected the hand-off
set with a manifest naming that commit and a clean tree, rebuilding no stage,
`make handoff-check` passed, and the sign-off command's release runs
(`--release`, run 41) on that build ended in SIGNOFF PASS for the tile (28
checks) and the top (30 checks) with nothing open. The commits after b33db5b
change the README, the records in `runs/`, `.ci/run` (gzip installed) and the
reset check's bad-case generator, which now shares the scan end case's
netlist editor; no build input of `make signoff`.

## Releases

Releases 1.0, 1.1 and 1.2 run at 1.125 GHz, and 2.0 to 2.3 at 1.2 GHz.
Each is rebuilt and signed off again by checking out its commit and running
`make signoff` in a clean checkout, and its figures are in `runs/signoff.csv`
of that commit. Release 2.2 is so rebuilt at e826997: its `make signoff`
builds release 2.1's top, makes the metal-only change on it from the patches
in `eco/` and signs off all three.

| Release | Commit | What it added | Signed off by |
|---|---|---|---|
| 2.3 | b33db5b | release 2.2's rule in the RTL, known scan outputs after reset, spares placed again | `make signoff` run 40 at a57cf0e, release runs 41 (`runs/respin_2_3.rst`) |
| 2.2 | e826997 | frame strobes dropped during a capture, ID 0x03, as a metal-only change with two spare cells on 2.1's routed top | `make signoff` run 37 at 3490ac9, release runs 38 (`runs/eco_2_2.rst`) |
| 2.1 | 9f998f3 | spare cells at both levels, memories idle in scan shift, no router markers | `make signoff` run 33 at d3c6c40, release runs 34 (`runs/release_2_1.rst`) |
| 2.0 | cc4c324 | the 1.2 GHz speed grade, with the capture delay in the RTL | `make signoff` run 30 at d4ea4d2, release runs 31 (`runs/speed_2_0.rst`) |
| 1.2 | 06280ac | the capture delay, as a functional ECO on 1.1's routed top | `make signoff` run 26 at edde3a6, release runs 27 (`runs/eco_1_2.rst`) |
| 1.1 | d37cf0e | power recovery at the same clock and outline | `make signoff` run 23 at 7f3e912, release runs 24 (`runs/power_1_1.rst`) |
| 1.0 | a72aa7e | the first release | `make signoff` run 19, release runs 20 (`runs/make_signoff_3.rst`) |

A fresh clone carries no tags, so the releases are named here by commit; the
annotated tags `v1.0` to `v2.3` mark them where tags were fetched.

## Targets and measured results

Every 2.3 figure comes from run 40 (`make signoff` at commit a57cf0e), every
2.2 figure from run 37 (at 3490ac9), where the top is release 2.2's changed
top. The tile's layout is the same in both. The last column names the report:
the sign-off command's, or the own checks (`make -k checks` and `make -k
handoff-check` in the same run). Every target is met at both levels, and no
row of `signoff/pending` remains. Release 2.2's two misses (the reset check on
the final netlist, the spare reach after the change) are closed. Open are the
test gaps of design review rows 67 (the command-arrival edge) and 74 (no
chain-end rule in the tile's stitch), and the weak points below.

| Target | Limit | Release 2.3 (run 40) | Release 2.2 (run 37) | From |
| --- | --- | --- | --- | --- |
| compute clock, tile, setup at SS | 833.33 ps | +2.0 ps slack | +2.0 ps | tile sign-off, slack |
| compute clock, top, setup at SS | 833.33 ps | +44.2 ps slack | +43.9 ps | top sign-off, slack |
| fabric clock | 4.0 ns | met | met | top sign-off, slack |
| hold, all modes and corners | 0 | tile +1.6 ps, top +10.1 ps | tile +1.6 ps, top +10.1 ps | both sign-offs, slack |
| scan shift at 100 MHz | 10 ns | tile +3.68 ns, top +0.24 ns setup at SS | tile +3.68 ns, top +0.25 ns | both sign-offs, slack |
| scan_en edges in shift (tester 0 to 2.0 ns) | 0 | setup +686.6 ps (SS), hold +65.2 ps (FF) | setup +768.7 ps, hold +69.2 ps | scan enable check |
| setup and hold uncertainty, OCV | 27 ps, 8 ps, 5% | in the constraints; sdc check passes | the same | both sign-offs, sdc |
| port budgets (code_in 355, obs 445, code_out 310 ps, AHB 2.0 ns) | as given, in ps | sdc and slack checks pass at the top | the same | top sign-off |
| latency, pin to pin | 12 cycles | 12 cycles, checked at the ports | 12 | bench, both sign-offs |
| throughput | 16 codes a cycle, K = 11 | 16 | 16 | bench, goals check at the top |
| tile GDS, LEF and netlist | release 2.1's | equal (GDS with its dates zeroed) | equal | hand-off check |
| outline and footprint | release 1.2's | die 737.424 x 148.5 um, tile 37.152 x 131.76 um | the same | both sign-offs, goals |
| LEF size, pin names, layers and positions, pin order | equal to release 1.2's | tile 663 pins, top 640 pins, 448 pin order rows: equal | equal | hand-off check |
| tile starting utilisation, before spares | 58% | 57.83% | 57.83% | budget check |
| spare cells, share of cell area | 1% to 2% a level | tile 1.50%, top 1.66%, none used | tile 1.50%, top 1.66%, two of the top's used | spare check |
| spare reach, every type | 20 um | tile 13.8 um, top 18.3 um | tile 13.8 um; top NAND2 24.8 um and AO22 25.1 um: not met | spare check |
| spare inputs on routed ties | every unused input | tile 810, top 432 | not checked | spare check |
| memories in scan shift | idle, contents kept | 0 words changed, clock pins still | the same | memory scan check, memory bench |
| router markers | none aimed at | tile 0, top 0 | tile 0, top 0 | route logs, routing check |
| channel width | at most 10 um | 3.888 um, all 15 | 3.888 um | channel check |
| SLVT share | at most 35% a level | tile 7.6%, top 6.5% | tile 7.6%, top 6.9% | budget check |
| hold buffers | under 8% of cell area | tile 2.47%, top 4.99% | tile 2.47%, top 5.13% | budget check |
| insertion delay | at most 595 ps | 411.9 to 438.7 ps at SS | 411.8 to 438.6 ps | flat timing check |
| skew across all tiles | at most 100 ps | 26.7 ps at SS | 26.7 ps | flat timing check |
| wrap launch and capture registers | within 35 ps | 19.6 ps | 19.6 ps | flat timing check |
| port registers of all tiles | within 30 ps of their mean | 13.4 ps | 13.4 ps | flat timing check |
| static IR drop | tile 1.0%, top 2.0% | tile 0.36%, top 0.90% | tile 0.36%, top 0.88% | both sign-offs, ir |
| flat timing, wrap setup | setup at SS | +247.0 ps | +248.7 ps | flat timing check |
| flat timing, every path of the array | setup at SS, hold at SS and FF | setup +17.8 ps, hold +10.6 ps (FF) | setup +17.8 ps, hold +10.2 ps | flat timing check |
| power, tile, TT on the workload at the clock | at most 12.1 mW | 11.65 mW | 11.64 mW | tile sign-off, power and goals |
| power, top with 16 tiles | at most 206.9 mW | 198.25 mW | 197.95 mW | top sign-off, power and goals |
| scan | every flop on a chain but the reset synchronisers and spares | tile 16 chains, top 18; 496 spare flops off the chains | the same | scan check |
| reset | no control output unknown after reset | met on the synthesized and final netlists of both levels | `scan_out[17]` unknown at 8 shift edges on the final netlist: not met | reset check |
| scan outputs after reset | known at the chains' last nine positions | met, each chain on its own clock | not checked | scan end check |
| coverage | 90% of lines and branches | tile 100%, 100%; top 99.2%, 99.2% | tile 100%, 100%; top 99.2%, 99.1% | both sign-offs, coverage |
| mutants | 85% | tile 100%, top 96.7%; release 2.2's five hand-written strobe mutants caught | tile 100%, top 96.7% | both sign-offs, mutants; `make strobe-mutants` |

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
| `dpd_top` | 6,657 | 9,711 | 1 | 9,711 |
| partition | | | | 343,919 |

Placed cells are the standard cells of the final layout, taps, end caps and
fill left out, as sign-off counts them (run 40), spares included. Releases
2.1 and 2.2 had 6,627 and 9,667 at the top (runs 33 and 37). Release 2.0 had 20,502 and 9,630 (run 30). Release 1.2 had 20,072 placed
cells a tile and 10,253 in its ECO top, 331,405 in the partition.

## Hand-off views

`make handoff` collects, for the tile and the top, GDS, LEF, Liberty at SS, TT
and FF, the final netlist, SPEF for each corner and the SDC of the functional
and shift modes into `build/handoff/`, with a manifest of checksums and the
commit. In release 2.3 the top's files come from the top's own build again
(`build/dpd_top/`); in release 2.2 they came from the changed top. `make
handoff-check` compares both LEFs' size and pins, and the pin order file, with
release 1.2's (`flow/reference/`, `doc/pin_order.csv`), and the tile's GDS
(with the stream's dates zeroed), LEF and netlist with the digests of release
2.1's hand-off set (`flow/reference/dpd_tile_2_1.sha256`). `make signoff`
builds and checks them after the levels. *Ibarra-DPD integration notes* say
what changed for integration, which views the sign-off runs read, which no
run checks, and which rest on the SRAMs' typical-only views.

## Not run, estimated and weak points

- Sign-off's antenna check is not applicable (the kit has no antenna rules),
  and so are its faults and rebuilt checks (nothing is listed) and its frozen
  check (release 2.3 is no metal-only change). Its DRC deck runs on a sample
  of windows, as its notes say.
- The stitch's test for a chain's end looks one level back only. The reset
  and scan end checks on the final netlists prove the ends of this build, and
  the tile's stitch enforces no rule of its own (design review, rows 68 and
  74). Scan outputs are known at the chains' last nine positions only; the
  rest of the first unload after reset may be unknown.
- The tile's flow prices power on the activity of release 2.1's bench, kept in
  `flow/reference`, so that the tile stays release 2.1's. The current bench's
  activity differs and gave another tile netlist (`runs/respin_2_3.rst`).
- The bench finds edge e from code word 0, so the interface's "one edge after
  the command reaches the `clk` side" is derived, not tested (design review,
  row 67). No bench run sends CAPTURE during the tile reset hold.
- Sign-off allows twelve bench runs, so release 2.2's three strobe tests run
  as one (`capture_strobes`), and `delay_register` and `delay_write` as one.
  The runs take about 40 to 50 s in all against the 40 s at which the command
  notes that gatesim and mutants slow down.
- The sign-off command's mutant draw took none of release 2.2's new terms;
  `make strobe-mutants` kills five hand-written ones (the capture term
  dropped, inverted or moved to the code write enable, capture drops left
  uncounted, ID at 0x02), and `make capture-series-bad` two more.
- The top's shift-mode setup lost 11.5 ps against release 2.1 (+236.3 ps),
  since timing repair put an RVT port buffer on `rst_n` (`runs/respin_2_3.rst`).
- SRAM timing and power use the kit's typical-only views: paths through the
  memories are estimates, and so is the memories' share of the top's power.
- Power is measured on one workload, the bench's, with tile 0's activity
  standing for every tile, and that workload captures at D = 0. Synthesis and
  layout priced the tile's power on the same workload's port activity, so the
  figure was tuned on the test that measures it. Glitch power is not counted.
- The tile's own sign-off has setup slack of +2.0 ps and hold slack of +1.6
  ps (runs 33 and 40), and a wrap feedthrough keeps about 3 ps of its 27 ps in the tile's own
  constraints (*Ibarra-DPD specification*, Budgets).
- The router's timing reads the wrap feedthrough of the tile about 18 ps
  short after every stage, as it read 15.5 ps short in release 1.2, because it
  takes the two ports' mean clock arrival with the derate on different sides.
  Sign-off's slack check passes the same ports; the cause in the flow stays.
- The top's power goal scales the SRAMs' fixed 8 mW with the clock, which
  makes it 0.6 mW looser than scaling only the clocked part (design review,
  row 44); the top draws 198.25 mW (run 40) against either.
- The worst hold at FF in the flat check is +10.6 ps in both modes (run 40).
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
- The top's spare reach is 18.3 of 20 um at the band's north edge (run 40).
- The placed tile's equivalence names its unpaired points from a listing that
  gives at most 64 of each kind, and judges them by name (`tools/`).
- The two capture SRAM wrappers repeat each other's structure, as do the two
  memory models.
- No silicon, and no post-layout characterisation of the SRAMs.

## Later work

Each release is rebuilt from its commit (see Releases). A later change starts
from the latest release. A metal-only change on release 2.3's routed top uses
the stage described under Building and testing, and a later base-layer
revision takes its patches into the RTL, as release 2.3 did with release
2.2's. The capture delay ECO of release 1.2 is at commit 06280ac, and release
2.2's strobe change, its patches, query and sign-off configuration, at
e826997.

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
and coverage) on both levels, the memory bench, the hand-written strobe
mutants and the capture series bench with its two broken copies, the tile's
flow through placement with the equivalence proof of its placed netlist
against the RTL (and its two bad netlists), the early sign-off of both
levels, the top's flow through placement, the floorplan check and the
structure check, each with a planted bad input that it must refuse. It ends
with a line `N passed, N failed`. A dry run from a clean clone of f77a6d9
with an empty HOME gave 19 passed, 0 failed, in 15 minutes, while run 40
shared the machine, and one of ed25c1c (after release 2.3's records) gave 19
passed, 0 failed, in 15 minutes. Earlier dry runs: d4ea4d2 (release 2.0) 14 passed in 19
minutes, 87aedab (release 2.2) 18 passed in 24 minutes.

Other targets:

| target | what it builds or runs |
|---|---|
| `make tile-all`, `make top-all` | each level to GDS, LEF, Liberty, netlist, SPEF and SDC (`build/dpd_tile/`, `build/dpd_top/`) |
| `make tile-picture`, `make tile-spare-picture`, `make top-picture`, `make top-spare-picture` | the pictures in `runs/` |
| `make handoff` | the hand-off set of both levels in `build/handoff/`, with a manifest of checksums and the commit |
| `make handoff-check`, `make handoff-check-bad` | both LEFs' size and pins and the pin order against release 1.2's, the tile against release 2.1's, and the same on planted faults |
| `make signoff` | both levels to GDS, the sign-off command on each, the hand-off set and its check, and the own checks and their bad inputs |
| `make -k checks`, `make -k checks-bad` | the own checks (flat timing, channels, budgets, scan enable, scan flush, memories in shift, reset, scan ends, spares), and each on its bad inputs |
| `make capture-series-test`, `make capture-series-bad` | the capture series bench on the RTL, and on release 2.1's accept term and a drop window opened one edge early |
| `make strobe-test`, `make strobe-mutants` | the strobe tests of the bench in the simulator, and on each hand-written mutant of release 2.2's terms |
| `make memory-test`, `make memory-mutants` | the memory bench on the RTL, and on each hand-written mutant of the memory wrappers' idle terms |
| `make tile-activity` | the VCD of tile 0's ports in the current bench's workload test (`build/activity_now/`); the tile's flow reads release 2.1's |
| `make tile-equiv`, `make tile-equiv-bad` | the equivalence proof of the placed tile, naming its unpaired points, and on a gate change and two stray flip-flops |
| `make tile-early`, `make top-early` | the early sign-off of each level |
| `make pin-order` | the pin order file of the integration notes |
| `make eco-all ECO_EDITS=FILE`, `make eco-checks`, `make eco-picture` | a metal-only change on the routed top (below) |

### A metal-only change on the routed top

A later fix in the metal layers starts from a built top (`make top-all`):

1. Put the RTL change as a patch in `eco/` (applied to a copy by `make
   eco-sources`, synthesized by `make eco-synth`), and write the netlist change
   as an edit list of `expect`, `create`, `disconnect` and `connect` lines
   against the routed top's names (*Ibarra-DPD specification*, Metal-only
   changes). Take spare cells of the nearest group.
2. `make eco-all ECO_EDITS=FILE` moves the connections onto the spares, routes
   the changed nets again and writes the final layout, views and GDS in
   `build/dpd_top_eco/`. It stops if a cell is added, removed, moved or
   resized, or if a listed net's driver and loads differ.
3. Copy `flow/eco/dpd_top_eco.toml` to `signoff/`, point its design file at
   the patched copy (as `designs/dpd_top_eco.json` does), set its frozen
   layers above the layers that the change used and its bound on rerouted
   nets, and run the sign-off command on it.
4. `make eco-checks ECO_EDITS=FILE` runs the own checks on the changed top,
   with the spare check given the spares that the edits take, and `make
   eco-picture ECO_EDITS=FILE` draws the change.
5. Point `HANDOFF_TOP_*` in `flow/handoff.mk` at the change's build folder
   before `make handoff`.

`build/` is a link to a folder under `/var/cache` on the development machine
and a plain folder elsewhere; nothing in it is committed, and every result is
rebuilt from the committed files.

The project needs the machine's sign-off command (`signoff`, configured in
`signoff/`), Verilator, the OpenROAD-flow-scripts ASAP7 platform at
`$FLOW_HOME/platforms/asap7`, KLayout with its Python module for the GDS merge,
and the synthesis, layout, simulation and equivalence tools that the notes in
`tools/` name. Only a run of `signoff run` that ends in SIGNOFF PASS signs a
release off: for release 2.3, on the tile and the top.
