Release 2.1: spare cells and memories idle in scan shift
========================================================

Release 2.1 is a full-layer revision of release 2.0 (cc4c324) at 833.33 ps,
in the same outline with the same pins and pin order. It adds spare cells to
both levels, keeps every memory idle in scan shift, and clears the router's
three M5 markers at the die edge. The tile's RTL is 2.0's. This record covers
the development runs 32a to 32c, ``make signoff --record`` run 33 from a
clean clone of d3c6c40, and the release runs 34 on run 33's build.

Memories idle in scan shift
---------------------------

Each wrapper now ANDs its port's registered enable with the port's
synchronised reset and ``scan_en``, and the one signal drives the macro's
enable pin and its clock gate's enable (*Ibarra-DPD specification*,
Memories). The addresses, masks and write data keep their direct paths. On
release 2.0's RTL the memory bench's shift run changed 36 and 36 words of the
banks, 1,792 of the code capture and 512 of the ADC capture, and on 2.1's it
changes none. The netlist check on run 33's final top shifts 2,944 cycles
through all 18 chains, holds the six macro clock pins still and their enable
pins low, and reads every word back unchanged. Its three bad netlists (2.0's
wiring, the gates alone, the enable pins alone) fail with each fault named.
``make memory-mutants`` catches all 12 mutants of the idle terms; the two
wiring mutants that the RTL bench can't see are left to the netlist check.

No path through the new gates is among the top's worst. The worst path of
runs 32a and 32b, with and without spares, is the same
``scan_in[17]`` to ``u_code_capture.write_data_q[138]`` SI path, whose slack
follows the chain's placement. Run 33 reads +43.9 ps against 2.0's +50.4.
The new enable gate made the project's own structure check fail on the six
enable pins (the CI dry run during run 33). The check now accepts one gate
from scan_en and a synchronised reset on an enable pin, and refuses a raw
reset pin there.

Sign-off holds ``scan_en`` constant in both modes, so the review asked for
its edges to be timed (*Ibarra-DPD design review*, row 48). The scan enable
check gives it the tester's 0 to 2.0 ns after either clock in shift:

::

    PASS scan enable SS setup to the memory enables and gates: +7297.4 ps at bank[0].u_bank.u_macro/ren_in
    PASS scan enable SS setup to every endpoint: +768.7 ps at tile[15].u_tile/u_coefficients.u_active_gate.u_cell/SE
    PASS scan enable FF hold to every endpoint: +69.2 ps at u_loader.group[2][11]$_DFFE_PP_/SE

The slowest path runs through the 16 tiles' scan enable feedthrough, about
400 ps a tile at SS.

Spare cells
-----------

The stage after global placement put 30 groups of 13 cells in 3 columns over
the tile's core and 16 groups in two staggered columns over the top's logic
band. A half-pitch stagger left the middle of the band's north and south
edges about 21 um from a spare, so the east column stands a quarter of a row
pitch above the west one, 6 um inside the band.

========================================== ================ ================
Figure (run 33)                            Tile             Top
========================================== ================ ================
groups, cells                              30, 390          16, 208
spare area, share of the cell area         45.93 um2, 1.50% 24.49 um2, 1.66%
worst reach of a type                      13.8 um          18.3 um
cell area with and without spares          3,067.1, 3,021.2 1,478.7, 1,454.2
density of the core with and without       63.4%, 61.7%     n/a (macros)
spare flip-flops off the chains            30               496 (16 + 480)
========================================== ================ ================

The tile's starting utilisation stays 57.83%, measured before the spares.
With the spares in, the tile's sign-off slack moved from +2.4 to +2.0 ps
setup and from +2.7 to +1.6 ps hold. The flow's own estimate after the tree
read 1.8 ps worse in setup and hold, and the hold buffers stayed at 964 and
967. Run 32b put the top's hold with spares 3.7 ps below its hold without.
Every sign-off check passed with the spares in, with no entry for them. The
placed tile's equivalence proof in CI passes with the 30 spare flip-flops
unpaired.

Die-edge markers
----------------

The rows run to the die edge, so the north and south M2 ground rails lie on
it, and their via stacks to M7 leave M5 pads 0.492 um wide straddling the
edge. Such wide metal needs 0.072 um to other metal, and three pads stood
0.058 to 0.066 um from the M5 pins of ``code_in[32]``, ``code_in[76]`` and
``code_out[118]``. The grid now puts a temporary M5 blockage 0.072 um to each
side of every code pin while the grid is built, so the stacks there are left
out (7 of 202 on the edge rails). Run 32c's route had no marker, with timing,
drop and pins unchanged, and run 33's routes at both levels report none.
The first attempt succeeded, so no other was made.

Release 2.0 against 2.1
-----------------------

=================================== ====================== ======================
Figure                              2.0 (run 30)           2.1 (run 33)
=================================== ====================== ======================
tile setup / hold, func             +2.4 / +2.7 ps         +2.0 / +1.6 ps
tile setup, shift at SS             +3.69 ns               +3.68 ns
top setup / hold, func              +50.4 / +9.5 ps        +43.9 / +10.1 ps
top setup, shift at SS              +0.26 ns               +0.25 ns
flat, every path: setup SS, hold FF +12.1 / +10.0 ps       +17.8 / +10.2 ps
flat, wrap setup                    +260.8 ps              +248.7 ps
SLVT, tile / top                    6.5 / 6.6%             7.6 / 6.9%
placed cells, tile / top            20,502 / 9,630         20,888 / 9,667
cell area, tile / top               3,015.4 / 1,457.6 um2  3,067.1 / 1,478.7 um2
spares, tile / top                  none                   390 (1.50%) / 208 (1.66%)
hold buffers, tile / top            2.56 / 5.41%           2.47 / 5.13%
insertion, skew                     402.1 to 440.9, 38.7   411.8 to 438.6, 26.7 ps
IR drop, tile / top                 0.40 / 0.82%           0.36 / 0.88%
power, tile / top                   11.56 / 196.78 mW      11.64 / 197.95 mW
router markers, tile / top          0 / 3                  0 / 0
=================================== ====================== ======================

Hand-off and release runs (run 34)
----------------------------------

In the clone that ran run 33, the tree was brought to commit 9f998f3, whose
only change to the build's inputs since d3c6c40 is the version named in the
hand-off manifest's header. ``make handoff`` rebuilt no stage and wrote the
22 files with a manifest naming 9f998f3 and a clean tree. ``make
handoff-check`` passed: the tile's LEF at 37.152 by 131.76 um with 663 pins and
2,763 shapes, the top's at 737.424 by 148.5 um with 640 pins and 1,896 shapes,
and the 448 rows of the pin order, all as in release 1.2. The sign-off command
then ran with ``--release`` on each level, with 8 threads, nothing pending and
no checks left out:

::

    SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 11 minutes and the top's 24, most of it the deck and the
mutants. The record check passed against run 33's figures in
``runs/signoff.csv`` (16 of 16 items at the tile, 17 of 17 at the top), so the
slack, power and area figures are run 33's. The release runs measured
mutants and coverage without the extra memory bench:

=================================== ====================== ======================
Release run figure                  tile                   top
=================================== ====================== ======================
mutants, all / control              30 of 30 / 20 of 20    29 of 30 / 20 of 20
line / branch coverage              96 of 96 / 22 of 22    492 of 496 / 232 of 234
=================================== ====================== ======================

The top's survivor is the inverted first stage of the capture engine's command
synchroniser, as in earlier releases. The release commit is tagged ``v2.1``.

Not run or unchecked
--------------------

The extra memory bench counts for sign-off's coverage and mutants in run 33
but not in the release runs, so the new logic's mutants rest there on
``make memory-mutants`` and the netlist check. The spare check reads
connections, not the tie nets' routing. CI's equivalence proof of the placed
tile leaves the 30 spare flip-flops unpaired, which its pass line does not
mention.
