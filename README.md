# Ibarra-DPD

Ibarra-DPD is the DAC predistortion partition of one channel of an RF-sampling
DAC, on ASAP7 at a 1.2 GHz compute clock (19.2 GS/s). It is a strip of 16
identical hardened tiles (`dpd_tile`), one for each phase of the 16 codes that
the DAC takes every compute cycle, with a top at the west end that holds the
AHB-Lite slave, two coefficient banks, the loader, swap control and a capture
engine with its capture SRAMs. Each tile computes a truncated Volterra kernel
of memory depth three (three linear terms and eleven nonlinear products) with
a 12-cycle latency from pin to pin, and the row produces 16 corrected codes
every cycle with no stall.

The partition is built as three products from one RTL: `dpd_top`, which
captures 256 cycles in two capture SRAMs; `dpd_top_c512`, which captures 256
or 512 cycles in four and is otherwise the same block, 40.608 um wider at its
west end; and `dpd_top_s7`, the base's function on a lower, longer strip of
about 7:1 for a second chip, with its tile hardened again at that outline as
the level `dpd_tile_s7`.

![The routed 7:1 top of release 3.1 with its 16 tiles](runs/dpd_top_s7.png)

The routed 7:1 tile: `runs/dpd_tile_s7.png`; the 7:1 west end placed and
routed: `runs/dpd_top_s7_placed_west.png` and `runs/dpd_top_s7_west.png`. The
routed base top: `runs/dpd_top.png`; the long capture: `runs/dpd_top_c512.png`,
with its west end in `runs/dpd_top_c512_placed_west.png` and
`runs/dpd_top_c512_west.png`; the routed base tile: `runs/dpd_tile.png`. The
spare groups are marked in `runs/dpd_tile_spares.png` and
`runs/dpd_top_spares.png`.

## Sign-off after release 3.1

Release 3.1's layouts and hand-off set stand unchanged. The base and 7:1
tops' sign-off bench runs the frame-strobe capture tests (`capture_strobes`)
and `delay_register_write` among its twelve runs, and the sign-off of all
three tops lists the coefficient set bench as an extra bench. Its `load_cut`
run cuts a load with `hresetn` at tile 4's word and catches the mutant that
holds tile 4's standby clock gate open, which the locked bench leaves; its
`reset_swap` run swaps straight after `rst_n` and checks the unity set.

The three tops' sign-off also lists the IRQ_STATUS bench
(`tests/bench/irq_status_tb.sv`, `make irq-test`) as an extra bench. Its
`status_hold` run sets both IRQ_STATUS bits and, with all ones on the write
data bus, drives a read of IRQ_STATUS, IDLE and BUSY cycles and another
slave's transfers at its address, byte and halfword writes to it that get
ERROR, and a bank write and read at 0x0810, whose address bits 4:2 are
IRQ_STATUS's; `irq` and IRQ_STATUS must hold after each, and word writes
then clear the bits one at a time. It catches a clear of IRQ_STATUS decoded
from the address alone, which the locked bench and the other benches pass
(`make irq-bad`, `runs/irq_status.rst`). `make signoff` from a clean clone of 1c50a77 (run
53, with `--record`, 100 minutes) ended in SIGNOFF PASS for all five levels
(27, 27, 29, 29 and 29 checks) with every recorded figure as in run 51, so
`runs/signoff.csv` did not change; the mutant figures are unchanged too.
After the benches' shared instance and start-up moved into includes, the
sign-off command's function groups on the three tops at 32ccb4c (run 54)
passed with the same figures; the layout groups were not run again there,
as no layout input changed.

`make signoff` from a clean clone of bdeb145 (run 51, with `--record`, about
90 minutes) ended in SIGNOFF PASS for `dpd_tile` (27 checks), `dpd_tile_s7`
(27), `dpd_top` (29), `dpd_top_c512` (29) and `dpd_top_s7` (29). Every
recorded figure was as before, so `runs/signoff.csv` did not change. The
hand-off check found the tile equal to release 2.1, the base to release 2.3
and the long capture to release 3.0 (GDS with its dates zeroed), and the 7:1
levels as in release 3.1; every own check passed and each of 67 planted bad
inputs was refused. The long capture's configuration lists the new bench from
2564772 on, and its sign-off with `--record` in a clone of that commit, on run
51's build, passed with the same figures (run 51b, 29 checks). The sign-off
command's release runs at 3a01cc5 in run 51's clone (`--release`, run 52)
ended in SIGNOFF PASS for `dpd_top`, `dpd_top_c512` and `dpd_top_s7` (30
checks each) with nothing open, each record check passing 17 of 17; at a
release the extra benches do not count, and each top's control draw reads
19 of 20. The record is `runs/bench_3_1.rst`. `signoff/pending` is empty.

## Release 3.1

Version 3.1 adds `dpd_top_s7`, the base partition on a strip of about 7:1 for
a second chip, beside `dpd_top` and `dpd_top_c512`, from one tree. All five
levels are signed off. Its RTL, ports, pin order, clocks, modes and function
are the base's, and both of its levels synthesize to the base's netlists byte
for byte; only the layout differs. The tile is hardened again at the outline
that the strip's rule gives at 7:1, 45.36 x 108.0 um (840 sites by 400 rows,
57.8% at the start), and the die is 876.528 x 124.74 um (109,338 um2,
7.03:1) with the tiles at a 49.248 um pitch and each code pin over or under
its own tile's pin (`doc/pin_order_s7.csv`). The ADC capture stands in a
column of its own at the west edge, level with the code capture; each wrap
feedthrough gets 29 ps of the 30 ps a tile may take; `scan_en_out` bypasses
the tile's enable tree; and the top keeps the base's register tap, with a
hold margin of 3 ps (*Ibarra-DPD specification*, The 7:1 strip, Clocks and
Budgets). The record is `runs/outline_3_1.rst`, and the findings of the
review of the plan are *Ibarra-DPD design review*, rows 93 to 102. Rows 86 to
89 of release 3.0 are closed by a long-capture bench at 250 MHz (`make
long-capture-test`, part of `make test`), and the long capture's sign-off
bench now reads captures with `hclk` at 250 MHz too.

`make signoff` from a clean clone of cbd29cd (run 48, with `--record`, 92
minutes) ended in SIGNOFF PASS for `dpd_tile` (27 checks), `dpd_tile_s7`
(27), `dpd_top` (29), `dpd_top_c512` (29) and `dpd_top_s7` (29). The three
released levels kept every figure of release 3.0, so their rows of
`runs/signoff.csv` did not change. The hand-off check found the tile equal to
release 2.1, the base to release 2.3 and the long capture to release 3.0 (GDS
with its dates zeroed), the 7:1 levels' synthesized netlists equal to the
base's, and the 7:1 pins in the base's order over their own tiles. Every own
check passed on the final layouts and netlists of the three tops and both
tiles, and each of 67 planted bad inputs was refused, those planted on the
7:1 layouts included. `signoff/pending` is empty.

Release 3.1 is commit fe68a9f (tag `v3.1`, where tags were fetched). In the
clean clone that ran run 48, `make handoff` at fe68a9f collected the hand-off
set of both tile levels and the three tops (61 files) with a manifest naming
that commit and a clean tree, rebuilding no stage, `make handoff-check`
passed (35 comparisons), and the sign-off command's release runs
(`--release`, run 49, 66 minutes) ended in SIGNOFF PASS for `dpd_tile` (28
checks), `dpd_tile_s7` (28), `dpd_top` (30), `dpd_top_c512` (30) and
`dpd_top_s7` (30) with nothing open, each record check passing (16, 16, 17,
17 and 17 items). The commits after fe68a9f change the README and the records
in `runs/`, and no build input of `make signoff`.

## Release 3.0

Version 3.0 adds the long-capture product `dpd_top_c512` beside the base
`dpd_top`, from one RTL and one tree. Both are signed off. The derivative's
capture depth register (CAPTURE_DEPTH, resetting to 256) selects 256 or 512
words, the new words sit at addresses the base answers with ERROR, and ID bit
15 tells the products apart (*Ibarra-DPD interface*, Long capture). At depth
256 it behaves as the base cycle for cycle, which a lock-step bench of the two
checks port by port. Its second code and ADC capture SRAMs take a column at
the west edge, and its die is 778.032 x 148.5 um with the base's tiles,
channels, pin order and pin offsets from the tiles (*Ibarra-DPD
specification*, Floorplan). The base is release 2.3's block: its synthesized
netlist, final layout, abstract and netlist are release 2.3's byte for byte
(GDS with its dates zeroed), and the tile is release 2.1's. The record is
`runs/derivative_3_0.rst`, and the independent review's findings are
*Ibarra-DPD design review*, rows 80 to 92.

`make signoff` from a clean clone of commit 8a945b0 (run 44, with
`--record`, 56 minutes) ended in SIGNOFF PASS for `dpd_tile` (27 checks) and
`dpd_top` (29 checks), with release 2.3's figures. The derivative's gatesim
failed there on a bench fault (its AHB monitor judged the slave during a scan
shift), which was fixed; its sign-off with `--record` in the same clone at
388e064 (run 44b, on run 44's layout) ended in SIGNOFF PASS (29 checks). In
run 44 the hand-off check passed (the tile against release 2.1, the base
against releases 1.2 and 2.3, the derivative's pins against the base's),
every own check passed on the final layouts and netlists of both tops, and
each of 35 planted bad inputs was refused. `signoff/pending` is empty.
Run 46, `make signoff --record` from a clean clone of 2bb09a3 (after the
release records, 61 minutes), ended in SIGNOFF PASS for all three (27, 29
and 29 checks) with every figure of runs 44 and 44b, so `runs/signoff.csv`
did not change, and its hand-off check, own checks and 35 bad inputs passed
as in run 44.

Release 3.0 is commit a0eb69f (tag `v3.0`, where tags were fetched). In the
clean clone that ran run 44, `make handoff` at a0eb69f collected the hand-off
set of the tile and both tops (37 files) with a manifest naming that commit
and a clean tree, rebuilding no stage, `make handoff-check` passed, and the
sign-off command's release runs (`--release`, run 45) ended in SIGNOFF PASS
for the tile (28 checks), `dpd_top` (30) and `dpd_top_c512` (30) with
nothing open, each record check passing (16, 17 and 17 items). The commits
after a0eb69f change the README, the records in `runs/` and the tools notes,
and no build input of `make signoff`.

## Releases

Releases 1.0, 1.1 and 1.2 run at 1.125 GHz, and 2.0 to 3.1 at 1.2 GHz.
Each is rebuilt and signed off again by checking out its commit and running
`make signoff` in a clean checkout, and its figures are in `runs/signoff.csv`
of that commit. Release 2.2 is so rebuilt at e826997: its `make signoff`
builds release 2.1's top, makes the metal-only change on it from the patches
in `eco/` and signs off all three.

| Release | Commit | What it added | Signed off by |
|---|---|---|---|
| 3.1 | fe68a9f | the base partition on the 7:1 strip, `dpd_top_s7` and its tile level `dpd_tile_s7`, beside the three released levels | `make signoff` run 48 at cbd29cd, release runs 49 at fe68a9f (`runs/outline_3_1.rst`) |
| 3.0 | a0eb69f | the long-capture product `dpd_top_c512` beside the base, which is release 2.3's | `make signoff` run 44 at 8a945b0 with the derivative's sign-off again at 388e064, release runs 45 at a0eb69f (`runs/derivative_3_0.rst`) |
| 2.3 | b33db5b | release 2.2's rule in the RTL, known scan outputs after reset, spares placed again | `make signoff` run 40 at a57cf0e, release runs 41 (`runs/respin_2_3.rst`) |
| 2.2 | e826997 | frame strobes dropped during a capture, ID 0x03, as a metal-only change with two spare cells on 2.1's routed top | `make signoff` run 37 at 3490ac9, release runs 38 (`runs/eco_2_2.rst`) |
| 2.1 | 9f998f3 | spare cells at both levels, memories idle in scan shift, no router markers | `make signoff` run 33 at d3c6c40, release runs 34 (`runs/release_2_1.rst`) |
| 2.0 | cc4c324 | the 1.2 GHz speed grade, with the capture delay in the RTL | `make signoff` run 30 at d4ea4d2, release runs 31 (`runs/speed_2_0.rst`) |
| 1.2 | 06280ac | the capture delay, as a functional ECO on 1.1's routed top | `make signoff` run 26 at edde3a6, release runs 27 (`runs/eco_1_2.rst`) |
| 1.1 | d37cf0e | power recovery at the same clock and outline | `make signoff` run 23 at 7f3e912, release runs 24 (`runs/power_1_1.rst`) |
| 1.0 | a72aa7e | the first release | `make signoff` run 19, release runs 20 (`runs/make_signoff_3.rst`) |

A fresh clone carries no tags, so the releases are named here by commit; the
annotated tags `v1.0` to `v3.1` mark them where tags were fetched.

## Targets and measured results

Every figure comes from run 51, `make signoff` with `--record` from a clean
clone of bdeb145, in which all five levels passed with the figures of run 48
and of release 3.0 (runs 44 and 44b); the long capture's mutants are run
51b's, at 2564772. Run 53, the same from a clean clone of 1c50a77 with the
IRQ_STATUS bench in the tops' configurations, passed all five levels with
the same figures. The
last column names the report: the sign-off command's, or the own checks
(`make -k checks`, `make -k TOP=dpd_top_c512 checks`, `make -k
TOP=dpd_top_s7 checks` and `make -k handoff-check` in the same run). Every
target is met by the three products and both tiles, and no row of
`signoff/pending` remains. Open are the test gaps of design review rows 67,
74, 98 and 102, and the weak points below.

| Target | Limit | `dpd_top` (and tile) | `dpd_top_c512` | `dpd_top_s7` (and `dpd_tile_s7`) | From |
| --- | --- | --- | --- | --- | --- |
| compute clock, tile, setup at SS | 833.33 ps | +2.0 ps slack | the same tile | tile `dpd_tile_s7` +1.6 ps | tile sign-off, slack |
| compute clock, top, setup at SS | 833.33 ps | +44.2 ps slack | +48.5 ps | +38.7 ps | top sign-offs, slack |
| fabric clock | 4.0 ns | met | met | met | top sign-offs, slack |
| hold, all modes and corners | 0 | tile +1.6 ps, top +10.1 ps | +10.0 ps | tile +4.4 ps, top +9.2 ps | sign-offs, slack |
| scan shift at 100 MHz | 10 ns | tile +3.68 ns, top +0.24 ns setup at SS | +0.13 ns | tile +3.68 ns, top +0.22 ns | sign-offs, slack |
| scan_en edges in shift (tester 0 to 2.0 ns) | 0 | setup +686.6 ps (SS), hold +65.2 ps (FF) | setup +567.3 ps (SS), hold +84.2 ps (FF) | setup +5,671.9 ps (SS), hold +32.3 ps (FF) | scan enable check |
| setup and hold uncertainty, OCV | 27 ps, 8 ps, 5% | in the constraints; sdc check passes | the same constraints | the same constraints | sign-offs, sdc |
| port budgets (code_in 355, obs 445, code_out 310 ps, AHB 2.0 ns) | as given, in ps | sdc and slack checks pass | pass | pass | top sign-offs |
| latency, pin to pin | 12 cycles | 12 cycles, checked at the ports | 12 | 12 | benches, sign-offs |
| throughput | 16 codes a cycle, K = 11 | 16 | 16 | 16 | benches, goals check |
| tile GDS, LEF and netlist | release 2.1's | equal (GDS with its dates zeroed) | the same tile | the 7:1 tile's own layout | hand-off check |
| base top GDS, LEF and netlist | release 2.3's | equal (GDS with its dates zeroed) | | its own layout | hand-off check |
| long capture GDS, LEF and netlist | release 3.0's | | equal (GDS with its dates zeroed) | | hand-off check |
| synthesized netlists of the 7:1 levels | the base's | | | tile and top equal byte for byte | hand-off check |
| die area | base and 7:1 112,000 um2, long capture 118,000 um2 | 737.424 x 148.5 um, 109,507 um2 | 778.032 x 148.5 um, 115,538 um2 | 876.528 x 124.74 um, 109,338 um2, 7.03:1 | goals check |
| LEF size, pins, pin order | base: release 1.2's; long capture: the base's order and offsets from the tiles; 7:1: the base's order, code pins over their own tiles | 640 pins, 448 pin order rows: equal | 448 code pins at the base's tile offsets, 174 west and 16 east pins in the base's order | 448 code pins each over or under its own tile's pin at the 49.248 um pitch, as in `doc/pin_order_s7.csv`; 174 west and 16 east pins in the base's order | hand-off check |
| tile starting utilisation, before spares | 58% | 57.83% | the same tile | 57.79% | budget check |
| spare cells, share of cell area | 1% to 2% a level | tile 1.50%, top 1.66%, none used | 1.42%, none used | tile 1.50%, top 1.56%, none used | spare check |
| spare reach, every type | 20 um | tile 13.8 um, top 18.3 um | 18.3 um | tile 13.8 um, top 16.7 um | spare check |
| spare inputs on routed ties | every unused input | tile 810, top 432 | 432 | tile 810, top 432 | spare check |
| memories in scan shift | idle, contents kept | four: 0 words changed, clock pins still | six: the same | four: the same | memory scan check, memory bench, derivative bench |
| router markers | none aimed at | tile 0, top 0 | 0 | tile 0, top 0 | route logs, routing check |
| channel width | at most 10 um | 3.888 um, all 15 | 3.888 um, all 15 | 3.888 um, all 15 | channel check |
| SLVT share | at most 35% a level | tile 7.6%, top 6.5% | 6.8% | tile 6.5%, top 5.7% | budget check |
| hold buffers | under 8% of cell area | tile 2.47%, top 4.99% | 4.33% | tile 2.60%, top 7.84% | budget check |
| insertion delay | at most 595 ps | 411.9 to 438.7 ps at SS | 428.9 to 448.5 ps | 430.6 to 456.2 ps | flat timing check |
| skew across all tiles | at most 100 ps | 26.7 ps at SS | 19.6 ps | 25.5 ps | flat timing check |
| wrap launch and capture registers | within 35 ps | 19.6 ps | 12.4 ps | 13.2 ps | flat timing check |
| port registers of all tiles | within 30 ps of their mean | 13.4 ps | 9.3 ps | 12.3 ps | flat timing check |
| static IR drop | tile 1.0%, top 2.0% | tile 0.36%, top 0.90% | 0.66% | tile 0.34%, top 0.52% | sign-offs, ir |
| flat timing, wrap setup | setup at SS | +247.0 ps | +239.1 ps | +199.0 ps | flat timing check |
| flat timing, every path of the array | setup at SS, hold at SS and FF | setup +17.8 ps, hold +10.6 ps (FF) | setup +17.8 ps, hold +10.3 ps (FF) | setup +14.9 ps, hold +6.2 ps (FF) | flat timing check |
| power, tile, TT on the workload at the clock | at most 12.1 mW | 11.65 mW | the same tile | 11.59 mW | tile sign-off, power and goals |
| power, top with 16 tiles | base and 7:1 206.9 mW; long capture 210.9 mW, with a 512-word capture in the workload | 198.25 mW | 204.22 mW | 197.35 mW | top sign-offs, power and goals |
| scan | every flop on a chain but the reset synchronisers and spares | tile 16 chains, top 18; chains 16 and 17 of 203 and 2,403 flops | 18; chains 16 and 17 of 207 and 2,700 flops | tile 16 chains, top 18; chains 16 and 17 of 203 and 2,403 flops | scan check |
| reset and scan outputs after reset | known at the chains' last nine positions | met on the synthesized and final netlists | met | met | reset and scan end checks |
| coverage | 90% of lines and branches | tile 100%, 100%; top 99.2%, 99.2% | 99.2%, 99.2% | tile 100%, 100%; top 99.2%, 99.2% | sign-offs, coverage |
| mutants, all and control logic | 85% and 70% | tile 100%, 80%; top 96.7%, 100% (95.0% without the extra benches) | 93.3%, 100% (95.0%) | tile 100%, 80%; top 96.7%, 100% (95.0%) | sign-offs, mutants |
| depth 256 as the base | cycle for cycle at the ports | | lock-step bench passes; 5 planted faults refused | | `make lockstep-test`, `make lockstep-bad` |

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
| `dpd_top_c512` | 7,443 | 11,553 | 1 | 11,553 |
| long-capture partition | | | | 345,761 |
| `dpd_tile_s7` | 18,233 | 20,780 | 16 | 332,480 |
| `dpd_top_s7` | 6,657 | 11,026 | 1 | 11,026 |
| 7:1 partition | | | | 343,506 |

Placed cells are the standard cells of the final layout, taps, end caps and
fill left out, as sign-off counts them (runs 44, 44b and 48), spares included. Releases
2.1 and 2.2 had 6,627 and 9,667 at the top (runs 33 and 37). Release 2.0 had 20,502 and 9,630 (run 30). Release 1.2 had 20,072 placed
cells a tile and 10,253 in its ECO top, 331,405 in the partition.

## Hand-off views

`make handoff` collects, for both tile levels and the three tops, GDS, LEF,
Liberty at SS, TT and FF, the final netlist, SPEF for each corner and the SDC
of the functional and shift modes into `build/handoff/` (61 files), with each
top's pin order and tile places, and a manifest of checksums and the commit.
The 7:1 levels' files carry their level's name and the cells the modules'
names. `make handoff-check` compares the tile's and the base's LEF size and
pins, and the pin order file, with release 1.2's (`flow/reference/`,
`doc/pin_order.csv`); the tile's GDS (with the stream's dates zeroed), LEF
and netlist with the digests of release 2.1's hand-off set, the base's with
release 2.3's and the long capture's with release 3.0's
(`flow/reference/*.sha256`); the long capture's code pins with the base's
order and tile offsets and its west and east pins with the base's order
(`scripts/derivative_pins.py`); the 7:1 top's pins with the base's order on
every edge, each code pin over its own tile's pin, and its pin order with
`doc/pin_order_s7.csv` (`scripts/strip_pins.py`); the 7:1 levels' synthesized
netlists with the base's; and the `wrap_out` budget of each tile level's
constraints. `make signoff` builds and checks them after the levels.
*Ibarra-DPD integration notes* say what changed for integration, what the
second chip's owners must match, which views the sign-off runs read, which no
run checks, and which rest on the SRAMs' typical-only views.

## Not run, estimated and weak points

- The 7:1 top keeps 7.84% of its cell area in hold buffers against the
  budget of under 8%. Trials whose tiles differed only inside moved that
  share by up to a point (`runs/outline_3_1.rst`), so a later change of the
  7:1 tile can push it over.
- The 7:1 tile keeps +1.6 ps of setup on its wrap feedthrough (27.2 ps of the
  29 ps that its split gives it) and +4.4 ps of hold; its history lanes have
  2 to 3 ps between setup and hold at sign-off. The 7:1 split takes 32 ps of
  the row's wrap margin, which leaves 11.5 ps in the budget; the flat check
  reads the 7:1 wrap at +199.0 ps.
- The 7:1 top's registers arrive 7 ps (SS) and 11 ps (FF) after the tiles',
  against -6 and +2 ps in the base, so its port budgets count from a slightly
  later reference than the tiles' registers.
- The repair of the top's `scan_en` tree with the enable free runs on the
  7:1 product only. The base and the long capture pass sign-off's electrical
  check as built, and were not rebuilt with it.
- The 7:1 levels' hand-off files carry the cells `dpd_tile` and `dpd_top`,
  the base's names at other sizes; a library must never hold both products
  (*Ibarra-DPD integration notes*).
- The review of the 7:1 plan ran after the first trial layouts of both 7:1
  levels, not before them. Rows 98 (no 7:1 LEF pin reference yet for later
  releases) and 102 (W1 and W2 of the history lanes stay mid-way) are open.
- The long-capture bench's reset, strobe and pair-read tests run in `make
  test` and CI, not in the sign-off command's bench. The `hresetn` case whose
  `hclk` edge nearly coincides with a `clk` edge is not exercised, the stop
  edge is tested on the long capture only, and the gap between back-to-back
  captures is 40 `clk` edges, not the shortest possible (design review,
  rows 86 and 88).
- The long-capture product's bench shortens some base tests, which the
  locked bench covers on the base (design review, row 92).
- A second top mutant survives on the derivative: the read server's
  capture guard on ADC reads held at 1, which the slave's CAPTURE_BUSY rule
  keeps every bus access from reaching (`runs/derivative_3_0.rst`).
- The derivative's shift-mode setup is +126.2 ps against the base's +236.3 ps,
  since `rst_n` crosses the second memory column to the reset synchroniser
  (`runs/derivative_3_0.rst`).
- The derivative's floorplan, clock tap and placement blockages are settings
  that name the product, so the base keeps release 2.3's flow; none was tried
  on the base. Most planted bad inputs of the own checks are built from the
  base's layout, and only the scan enable and memory scan cases from the
  derivative's.
- The lock-step bench's unknown-value checks work only in the four-state
  simulator, and the ADC write of word 256 at depth 256 shows only in its
  part that runs the derivative alone.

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
- Sign-off takes at most twelve bench runs. The base and 7:1 tops' sign-off
  bench runs release 2.2's three strobe tests as one (`capture_strobes`) and
  `delay_register` and `delay_write` as one (`delay_register_write`). The
  tiles' sign-off runs the same testbench with the two delay tests apart and
  no strobe runs, since the strobe rule is the top's. The base top's runs
  took 43 s in all and the 7:1 top's 45 s (run 51), beyond the 40 s at which
  the command notes that gatesim and mutants slow down.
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
- In the control draws of the base and the long capture, tile 4's standby
  clock gate held open is caught only by the coefficient set bench's
  `load_cut`, an extra bench, so at a release each top reads 19 of 20 there.
  The run counts on the simulator's clock phases coming round to a cut at
  tile 4's word, and fails where they don't (`runs/bench_3_1.rst`).
- Four mutants of the tile's control draw survive (16 of 20, against 14
  needed): each loads a word into the standby set while the tile is in reset.
  Since release 2.3 the loader's idle bus is zero, and a word can meet a
  tile's last reset edge only through an `rst_n` pulse shorter than the
  interface's 12 ns, so no legal test shows them. That rests on reasoning,
  on the drawn mutants passing the coefficient set bench (run 50f) and on
  hand-planted copies, not on a proof (`runs/bench_3_1.rst`).
- Capture cycles of a scan test with the resets released can still read and
  write the memories; only shift, and the edges after it with the resets held,
  leave them unchanged (*Ibarra-DPD interface*, Scan and memories).
- At a release the extra benches (memories, coefficient sets, IRQ_STATUS)
  count for neither coverage nor mutants, so the memory logic's mutants rest
  on `make memory-mutants` and the memory scan check. The RTL bench sees contents
  only; the clock gates' wiring is checked only on the netlist. Sign-off's
  gate-level simulation runs the design's twelve runs alone, so the extra
  benches have run on no netlist.
- The IRQ_STATUS bench's planted fault fails at its first case, the read of
  IRQ_STATUS, so its later cases (IDLE and BUSY cycles, other slaves'
  transfers, ERROR writes, the bank at 0x0810) have not been seen to fail on
  their own; capture SRAM and unmapped addresses with IRQ_STATUS's bits 4:2
  are not driven (`runs/irq_status.rst`).
- The top's spare reach is 18.3 of 20 um at the band's north edge (run 40).
- The placed tile's equivalence names its unpaired points from a listing that
  gives at most 64 of each kind, and judges them by name (`tools/`).
- The two capture SRAM wrappers repeat each other's structure, as do the two
  memory models.
- No silicon, and no post-layout characterisation of the SRAMs.

## Later work

Each release is rebuilt from its commit (see Releases). A later change starts
from the latest release. A metal-only change on release 3.1's routed base top uses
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
and coverage) on the tile and the base and long-capture tops, the memory
bench on both, the derivative bench's planted faults, the lock-step bench of
the two with its planted faults, the long-capture bench and its planted
faults, the hand-written strobe mutants and the capture series bench with its
two broken copies, the coefficient set bench and the IRQ_STATUS bench on
both products with their planted faults, the tile's flow through placement
with the equivalence proof of its placed netlist against the RTL (and its
two bad netlists), the
7:1 tile's flow to its views, the early sign-off of both tile levels and the
three tops, the three tops' flows through placement, the floorplan checks and
the structure checks, each with a planted bad input that it must refuse. It
ends with a line `N passed, N failed`. A dry run from a clean clone of
32ccb4c, the last commit that changes a build, test or CI input, with an
empty HOME gave 45 passed, 0 failed, in 34 minutes with the machine to
itself (1c50a77 had given the same in 35 minutes, b89175c 42 passed in 35).
Earlier dry runs: fe68a9f (release 3.1) 39 passed in 24 minutes, a0eb69f
(release 3.0) 28 passed in 22 minutes, ed25c1c (release 2.3) 19 passed in
15 minutes, d4ea4d2 (release 2.0) 14 passed in 19 minutes.

Other targets:

| target | what it builds or runs |
|---|---|
| `make tile-all`, `make top-all`, `make TOP=dpd_top_c512 top-all`, `make TOP=dpd_top_s7 tile-all top-all` | each level to GDS, LEF, Liberty, netlist, SPEF and SDC (`build/dpd_tile/`, `build/dpd_top/`, `build/dpd_top_c512/`, `build/dpd_tile_s7/`, `build/dpd_top_s7/`); the 7:1 top's synthesis reads the base tile's view |
| `make test` | the function benches outside sign-off: the long-capture bench, the lock-step bench, the capture series, the strobe tests, the memory bench, the coefficient set bench and the IRQ_STATUS bench |
| `make sets-test`, `make sets-bad`, with `TOP=dpd_top_c512` for the long capture | the coefficient set bench (a load cut by `hresetn` at tile 4's word, swaps straight after `rst_n`) on the RTL, and on five planted faults |
| `make irq-test`, `make irq-bad`, with `TOP=dpd_top_c512` for the long capture | the IRQ_STATUS bench (both bits held through reads, IDLE, BUSY, other slaves' and ERROR transfers at its address bits, with all ones on the write data; cleared bit by bit by word writes) on the RTL, and on one planted fault |
| `make long-capture-test`, `make long-capture-bad` | the long capture's reset edge, strobes around resets and back-to-back captures, and pair reads at 250 MHz, and on eleven planted faults |
| `make tile-picture`, `make tile-spare-picture`, `make top-picture`, `make top-spare-picture`, `make TOP=dpd_top_c512 top-west-picture top-placed-picture` | the pictures in `runs/` |
| `make handoff` | the hand-off set of both tile levels and the three tops in `build/handoff/`, with a manifest of checksums and the commit |
| `make handoff-check`, `make handoff-check-bad` | the base's LEF and pin order against release 1.2's, the base against release 2.3's, the tile against release 2.1's and the long capture against release 3.0's, the long capture's and the 7:1 top's pins against the base's, the 7:1 netlists against the base's, and the same on planted faults |
| `make signoff` | every level to GDS, the sign-off command on each, the hand-off set and its check, and the own checks and their bad inputs |
| `make -k checks`, `make -k checks-bad`, with `TOP=dpd_top_c512` or `TOP=dpd_top_s7` for the other products | the own checks (flat timing, channels, budgets, scan enable, scan flush, memories in shift, reset, scan ends, spares), and each on its bad inputs |
| `make c512-bench`, `make c512-bench-base`, `make c512-bench-bad` | the derivative's bench in the simulator on the derivative and on the base, and on twelve planted faults |
| `make capture-series-test`, `make capture-series-bad` | the capture series bench on the RTL, and on release 2.1's accept term and a drop window opened one edge early |
| `make strobe-test`, `make strobe-mutants` | the strobe tests of the bench in the simulator, and on each hand-written mutant of release 2.2's terms |
| `make memory-test`, `make memory-mutants` | the memory bench on the RTL, and on each hand-written mutant of the memory wrappers' idle terms |
| `make tile-activity` | the VCD of tile 0's ports in the current bench's workload test (`build/activity_now/`); the tile's flow reads release 2.1's |
| `make tile-equiv`, `make tile-equiv-bad` | the equivalence proof of the placed tile, naming its unpaired points, and on a gate change and two stray flip-flops |
| `make tile-early`, `make top-early`, with `TOP=` as above | the early sign-off of each level |
| `make pin-order`, `make TOP=dpd_top_s7 pin-order` | the pin order files of the integration notes (`doc/pin_order.csv`, `doc/pin_order_s7.csv`) |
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
   the patched copy (as release 2.2's `designs/dpd_top_eco.json` does, which
   runs at e826997 and in no build or CI step here), set its frozen
   layers above the layers that the change used and its bound on rerouted
   nets, and run the sign-off command on it.
4. `make eco-checks ECO_EDITS=FILE` runs the own checks on the changed top,
   with the spare check given the spares that the edits take, and `make
   eco-picture ECO_EDITS=FILE` draws the change.
5. Set `HANDOFF_BUILD_dpd_top` (or `HANDOFF_BUILD_dpd_top_c512`) to the
   change's build folder for `make handoff`.

`build/` is a link to a folder under `/var/cache` on the development machine
and a plain folder elsewhere; nothing in it is committed, and every result is
rebuilt from the committed files.

The project needs the machine's sign-off command (`signoff`, configured in
`signoff/`), Verilator, the OpenROAD-flow-scripts ASAP7 platform at
`$FLOW_HOME/platforms/asap7`, KLayout with its Python module for the GDS merge,
and the synthesis, layout, simulation and equivalence tools that the notes in
`tools/` name. Only a run of `signoff run` that ends in SIGNOFF PASS signs a
release off: for release 3.1 and runs 51, 51b and 52, on all five levels.
