The 7:1 strip, release 3.1
==========================

Release 3.1 adds ``dpd_top_s7``, the base partition laid out for a second chip
whose interpolator and serializer lie in a lower, longer strip of about 7:1.
Its RTL, synthesized netlists, ports, pin order, clocks and modes are the
base's. The tile is hardened again at the outline that the strip's rule gives
at 7:1, as the level ``dpd_tile_s7`` (module ``dpd_tile``), and the top places
16 copies of it. ``dpd_tile``, ``dpd_top`` and ``dpd_top_c512`` stay built
and signed off from the same tree with their release 3.0 views. This record
covers the trial layouts of both 7:1 levels, the development sign-offs of
run 47, the ``make signoff`` run 48 with ``--record`` and the release runs 49.

What changed
------------

============================ ==================================================================
Part                         Change
============================ ==================================================================
product selection            ``make TOP=dpd_top_s7`` builds the 7:1 tile in
                             ``build/dpd_tile_s7/`` and the 7:1 top in ``build/dpd_top_s7/``;
                             files take the level's name, the cells inside the modules'
synthesis                    the 7:1 tile's own run, and the top's run with the base tile's
                             slow view, so both netlists are the base's byte for byte
floorplan rule               ``flow/strip.tcl`` takes the ratio (5 or 7), and an ADC capture
                             that no longer fits under the code capture takes a west column
tile settings                ``flow/tile/outline_s7.tcl``: the outline of 840 sites by 400
                             rows, held; the wrap split's 29 ps (``WRAP_OUT_MAX``); the
                             history lanes' buffer aim; ``scan_en_out`` ahead of the tree
top settings                 on the 7:1 strip the hold repair keeps 3 ps, and the repair on
                             extracted wires takes the ``scan_en`` tree with the enable free
sign-off                     ``signoff/dpd_tile_s7.toml`` and ``signoff/dpd_top_s7.toml`` with
                             the lock's limits, the base's goals and the tile's report for the
                             top's levels check
own checks                   ``make TOP=dpd_top_s7 checks`` and ``checks-bad``; the floorplan
                             check's 7:1 band
hand-off                     five levels; the 7:1 pin order, pins and netlists, and the long
                             capture against release 3.0, in ``make handoff-check``
============================ ==================================================================

The base tile and both 5:1 tops were rebuilt after every change of the shared
scripts during this work, and their netlists, final DEFs, abstracts, timing
views, parasitics and constraints compared equal to those of run 46, which
are release 2.1's and 2.3's and release 3.0's (``cmp`` on the build folders).

The tile at 7:1
---------------

With the ratio set to 7:1 and the synthesized cells of the base (2,830.9 um2
with scan), the rule gives 840 sites by 400 rows, 45.36 x 108.0 um at 57.8%,
a pitch of 49.248 um and a die of 876.528 x 124.74 um (7.03:1). The
neighbouring widths give 6.85:1 and 7.08:1. The first trial kept the base's
lanes, pin spacing and settings, and the flows' own figures were the base's
within a few ps. Sign-off on the trial tile's timing then found:

================================ ================================================ ======================================
Trial                            Finding at sign-off (slack only)                 Change
================================ ================================================ ======================================
base split, 27 ps inside         setup -0.19 ps, ``wrap_in[14]`` to               the 7:1 split gives the feedthrough
                                 ``wrap_out[14]``: the 45.36 um feedthrough       29 ps (``wrap_out`` 444.0 ps), within
                                 takes 27.2 ps                                    the 30 ps a tile may take
29 ps inside, history aim 4 ps   setup +1.8 ps; hold -0.05 ps, ``hist_in[21]``    the history lanes' buffer aim
history aim 2 ps                 worst hold 0.0 ps, lane setup 2.1 ps
history aim 1 ps                 worst hold 0.8 ps, lane setup 2.1 ps
history aim 0 ps                 worst hold 1.3 ps, lane setup 1.9 ps              kept
================================ ================================================ ======================================

The 7:1 top's own checks then found the scan enable 62 ps late at tile 15
with the tester's 2 ns: the base tile drives ``scan_en_out`` from a leaf of
the enable's tree, 455 ps after ``scan_en_in`` at SS, and 16 tiles took 7.3 ns
of the 10 ns shift period. ``scan_en_out`` now hangs on the port's own net
through one buffer mid-way along its row, and the check reads 5.6 ns to spare.

The west end
------------

At 124.74 um the space under the code capture is 36.88 um, less than the ADC
capture's 42 um. The first trial put the ADC capture at the west edge at
y = 0 and the code capture and both banks 23.76 um east of it. Global routing
then reported 15 congested spots after the tree and 19 in a second trial, all
over bank 1 at x 48.5 to 56.4 um and the die's south edge, on ``scan_in``,
``scan_out``, ``test_mode`` and the ADC capture's nets: every ADC capture pin
talks to the logic band, and at y = 0 its wires crossed the banks, where M6
is the only free horizontal layer. Level with the code capture's south edge
(y = 38.88 um) they cross the code capture instead, over which only west pins
run, and one congested spot was left, in the logic band. The router ended
with no marker in every trial.

.. image:: dpd_top_s7_placed_west.png

.. image:: dpd_top_s7_west.png

The clock
---------

The trunk runs to x = 485 um, the mean of the tile pins, in the base's three
stages, and the binary tree's first-level branches are 197 um long (164 um in
the base). Trials of the register tree's tap, each through the routed layout:

========================================= ========================= ============ =============================================
Tap                                       Registers after tiles'    Hold buffers Result
                                          at SS / FF
========================================= ========================= ============ =============================================
first level, base's (first trial tile)    +7 / +12 ps               8.4%         over the 8% budget
trunk at the first-level node, four       +6 / -12 ps               6.6%         sign-off setup -5.0 ps, ``scan_in[2]`` into
delay buffers                                                                    tile 0, through hold cells
trunk, 0.3 of the way to the middle       -64 / -47 ps              7.7%
trunk, 0.5                                -44 / -29 ps              7.2%         flat timing -4.6 ps, ``scan_in[15]`` into
                                                                                 tile 0: the top's reference 44 ps early
trunk, 0.6                                -36 / -22 ps              6.3%
trunk, 0.7                                -20 / -12 ps              6.1%         a trunk stage more before the tiles
first level, hold margin 5 ps             +9 / +13 ps               7.3%
trunk, 0.8 and 0.9                        -22 and -16 / -14 and -9  5.3, 4.9%    tile pins spread 21.9 and 22.2 ps (limit 20)
first level, hold margin 5 ps             +7 / +11 ps               8.4%         over the budget
first level, hold margin 3 ps             +7 / +11 ps               7.5%, 7.8%   kept; 7.8% with the ``scan_en`` repair below
========================================= ========================= ============ =============================================

The first two rows were on the trial tiles, the trunk shares 0.3 and 0.5 on
the tile with the 2 ps history aim, the next three rows on the tile with the
final aim before the ``scan_en`` change, and the rest on the final tile. The
hold buffers' share moved by up to a point between tiles that differ only
inside, which is why 7.8% against the 8% budget is listed as a weak point.
With the
tap on the trunk the top's registers, whose mean arrival the port budgets
count from, left the tiles' registers by 12 to 64 ps, so the top's sign-off
and the flat timing check judged the port paths into the tiles against
different references. The base's tap keeps them within 11 ps, and the hold
repair keeps 3 ps instead of 5 ps.

The top's development sign-off then read 333 ps of slew on 11 pins of the
top's ``scan_en`` tree against the kit's 320 ps. Both modes hold ``scan_en``
by case analysis, so the router's timer gave that tree no slew (30 ps at the
same pin) and no repair touched it. On the 7:1 strip the repair on extracted
wires now runs its electrical part with ``scan_en`` free, and sign-off's
electrical check passes.

Runs that decided
-----------------

Run 47 is the development sign-off of both 7:1 levels at d233490, on the
final tile and on the top before its ``scan_en`` repair. The tile passed
every check but the record, which had no row for it yet (setup +1.6 ps, hold
+4.4 ps, 11.59 mW). The top failed electrical on the ``scan_en`` tree's slew
(333.6 ps against 320 ps), and its power, drop, levels and goals checks found
no tile report, because the tile's run was still going and had emptied its
folder; its drc, routing, slack and gatesim checks passed, and its power and
drop, run again once the tile's report stood, passed at 197.35 mW. The
earlier sign-offs of trial layouts, partly with ``--only``, are the rows of
the tables above and are not numbered.

Run 48 is ``make signoff`` with ``--record`` from a clean clone of cbd29cd,
92 minutes: the five levels' flows one after another at eight threads, then
both tiles' sign-offs side by side and the tops two and one, at seven threads
each. It ended in SIGNOFF PASS for ``dpd_tile`` (27 checks), ``dpd_tile_s7``
(27), ``dpd_top`` (29), ``dpd_top_c512`` (29) and ``dpd_top_s7`` (29), and
``make signoff: exit 0``::

    SIGNOFF PASS dpd_tile_s7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top_s7: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS handoff netlist dpd_top_s7: build/dpd_top_s7/synth/dpd_top_s7.v equals build/dpd_top/synth/dpd_top.v, 1026906 bytes
    PASS handoff strip pins dpd_top_s7: code pins: 448, each over its own tile's pin of the same bit within 0.001 um and on its layer
    PASS digest: 3 of 3 files as in flow/reference/dpd_top_c512_3_0.sha256
    PASS hold buffers top: 122.9 of 1567.0 um2, 7.84% (limit under 8%)
    PASS scan enable SS setup to every endpoint: +5671.9 ps at tile[15].u_tile/u_multiply.term[13].operand_part[0].coefficient_part[1].product_q[1]$_DFF_P_/SE

``runs/signoff.csv`` gained the 7:1 levels' rows, and the other three levels'
rows did not change. The hand-off check passed on every comparison, every own
check passed on the final layouts and netlists of the three tops and both
tiles, and each of 67 planted bad inputs was refused, those of ``make
TOP=dpd_top_s7 checks-bad`` on the 7:1 layouts included.

The base and the 7:1 product
----------------------------

Figures of run 48, from the sign-off reports and the own checks. Hold is the
worst over the three corners.

=============================== ================ ================ ================ ================
Figure                          ``dpd_tile``     ``dpd_tile_s7``  ``dpd_top``      ``dpd_top_s7``
=============================== ================ ================ ================ ================
setup, functional, SS           +2.0 ps          +1.6 ps          +44.2 ps         +38.7 ps
setup, shift, SS                +3,678 ps        +3,685 ps        +236.3 ps        +215.2 ps
hold, functional and shift      +1.6 ps          +4.4 ps          +10.1 ps         +9.2 ps
flat setup, every path, SS                                        +17.8 ps         +14.9 ps
flat hold, every path, FF                                         +10.6 ps         +6.2 ps
flat wrap setup, SS                                               +247.0 ps        +199.0 ps
power, TT, workload             11.65 mW         11.59 mW         198.25 mW        197.35 mW
static IR drop                  0.36%            0.34%            0.90%            0.52%
synthesized cells               18,233           18,233           6,657            6,657
placed cells                    20,888           20,780           9,711            11,026
SLVT share                      7.6%             6.5%             6.5%             5.7%
hold buffers, of cell area      2.47%            2.60%            4.99%            7.84%
insertion, SS                                                     411.9-438.7 ps   430.6-456.2 ps
skew across tiles, SS                                             26.7 ps          25.5 ps
spares, of cell area            1.50%            1.50%            1.66%            1.56%
spare reach, worst type         13.8 um          13.8 um          18.3 um          16.7 um
router markers                  0                0                0                0
wire length                     88,094 um        87,506 um        110,573 um       102,999 um
die                             37.152 x         45.36 x          737.424 x        876.528 x
                                131.76 um        108.0 um         148.5 um         124.74 um
die area, aspect                4,895 um2        4,899 um2        109,507 um2,     109,338 um2,
                                                                  4.97:1           7.03:1
=============================== ================ ================ ================ ================

The 7:1 top has less wire than the base (103,000 um against 110,600 um)
although its trunk and lanes are longer; which nets account for it was not
analysed. It draws 0.9 mW less, within the base's goal, on the same workload.
By the feed points' geometry no point of the lower die lies more than about
21 um along a VSS strap from a feed point, against 33 um in the base, and its
drop is lower.

Tests carried over from release 3.0
-----------------------------------

Design review rows 86 to 89 are closed by a bench of their own,
``tests/bench/long_capture_tb.sv`` (``make long-capture-test``, in ``make
test`` and CI), with ``hclk`` at 250 MHz. Its four runs take about 10 s:

============= =========================================================== ===========================================
Run           What it checks                                              Planted faults that fail it
============= =========================================================== ===========================================
reset_edge    eight captures cut by ``rst_n`` or ``hresetn`` at N = 512    either reset one ``clk`` edge late; either
              and 256; every word on either side of the stop edge read     SRAM pair's enable not gated by its reset
              whole
reset_strobes strobes during and after a reset that ends a 512-word        the capture enable kept through ``rst_n``
              capture; ``hresetn`` cuts with strobes at s - 1, s, s + 16   or through ``hresetn``
strobe_edges  back-to-back captures at N = 512 and 256, with strobes at    the window opened late or at e - 1, or
              e - 1, e, F - 1, F and F + 20                                closed at F - 1
pair_reads    reads of both halves of both captures with the other half's  the second code SRAM or the first ADC SRAM
              enable watched in every cycle                                enabled on every read
============= =========================================================== ===========================================

``make long-capture-bad`` plants eleven one-line faults, and each ends its run
in BENCH FAIL. The interface now gives the stop edge exactly (*Ibarra-DPD
interface*, Resets). The long capture's sign-off bench reads captures with
``hclk`` at 250 MHz in every run (about 22 s in the simulator), and its
capture routines count the planned edge from the last ``clk`` edge before the
rising ``hclk`` edge, which had put long runs one edge off. Its twelve planted
faults still fail.

Release runs
------------

In the clean clone that ran run 48, ``runs/signoff.csv`` was put back, the
record's pictures and feed points were removed and the clone was brought to
the release commit fe68a9f, which holds them. ``make handoff`` then rebuilt no
stage and wrote 61 files with a manifest naming fe68a9f and a clean tree, and
``make handoff-check`` passed all 35 comparisons::

    # Ibarra-DPD 3.1 hand-off views, written by make handoff
    # files take the level's name, and the cells in dpd_tile_s7/ and dpd_top_s7/ are dpd_tile and dpd_top
    # commit fe68a9f96f74ad87cb2dc68d4da852d3cb993d22
    # tree clean

The release runs (run 49, ``--release``, 66 minutes, the tiles side by side
and then the tops) all passed with nothing open::

    SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_tile_s7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_top_c512: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_top_s7: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each record check passed (16, 16, 17, 17 and 17 items). The tag ``v3.1``
marks fe68a9f.

Not run and open
----------------

- The review of the plan ran after the first trial layouts, whose logs it read.
- The hold buffers' share of the 7:1 top, 7.84%, lies close to the 8% budget,
  and moved by up to a point between trials.
- The 7:1 LEF pins are not yet a reference for later releases (design review,
  row 98), and W1 and W2 of the 7:1 history lanes stay mid-way (row 102).
- The ``hresetn`` stop edge when an ``hclk`` edge nearly coincides with a
  ``clk`` edge is not exercised, and the stop edge is tested on the long
  capture only.
- The 7:1 top's power and drop were measured on the base's workload with tile
  0's activity standing for every tile, as the base's are.
