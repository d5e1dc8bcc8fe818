Long-capture derivative, release 3.0
====================================

Release 3.0 adds ``dpd_top_c512``, a second product of the partition whose
capture engine holds 512 cycles of input codes and ADC samples, beside the
base ``dpd_top``. Both come from one RTL. The derivative is the top compiled
with the define ``DPD_TOP_C512``, which names the module and sets the top's
capture depth parameter to 512. Every part that the larger depth adds stands
under a condition on that parameter, so the base elaborates to release 2.3's
logic: its synthesized netlist is release 2.3's byte for byte, and its final
layout, abstract and netlist rebuild to release 2.3's (hand-off check, GDS
with its dates zeroed). The tile is release 2.1's. This record covers the
development runs of the derivative's layout, run 42 and run 43, the
``make signoff`` run 44 with ``--record`` and the release runs 45.

What changed
------------

============================ ==================================================================
Part                         Change
============================ ==================================================================
RTL                          capture depth parameter of the top; a second code and ADC capture
                             SRAM under ``high_half``; 10-bit write counters; CAPTURE_DEPTH at
                             0x0024; capture words 256 to 511 at 0x1800 and 0x4000; ID bit 15
synthesis                    the product's defines reach the synthesis script
top flow                     ``make TOP=dpd_top_c512`` builds the derivative in its own folder;
                             the floorplan, clock tap and placement below differ from the base's
                             by settings that name the product
sign-off                     ``signoff/dpd_top_c512.toml`` with the lock's limits, the depth
                             register's crossing and the 210.9 mW goal
own checks                   ``make TOP=dpd_top_c512 checks``; the scan enable and memory scan
                             checks find the memories by master and cover six
hand-off                     the set holds both tops; the check holds the derivative's pins to
                             the base's order and tile offsets and the base to release 2.3
============================ ==================================================================

The west end
------------

The second pair takes a column of its own at the west edge, and the base's
memories keep their places relative to each other 40.608 um further east.
Both code captures face east and their write data and address come from the
same engine registers. Placing the second pair east of the base's memories
would have put the base's pins behind it instead, and every pin edge then
faces either the logic band or the back of another memory, so the crossing
wires run on M5 to M7 over a memory in either arrangement. The base's places,
which release 2.3 closed, were kept.

.. image:: dpd_top_c512_placed_west.png

The picture above is the placed west end of the final floorplan, and the one
below the routed one (``make TOP=dpd_top_c512 top-placed-picture`` and
``top-west-picture``). The routed top is ``runs/dpd_top_c512.png``.

.. image:: dpd_top_c512_west.png

Runs that decided
-----------------

Each step below is a flow run from floorplan to final layout (about 40 s),
read through the flow's own figures: the router's setup and hold before the
last repair, the congestion report of global routing after the clock tree,
and the hold buffers' share of cell area.

=========================== ========= ======== =========== ======== ========================
Layout                      Setup     Hold     Congestion  Hold     Spares within 20 um
                                               spots       buffers
=========================== ========= ======== =========== ======== ========================
first column (98e6c47)      +35.0 ps  +8.2 ps  53          7.0%     not run
second ADC raised (e5e534b) +36.1 ps  +8.4 ps  9           6.8%     not run
tap on the trunk (7eadea9)  +42.7 ps  +8.3 ps  16          3.8%     no: 24 cells, 22.0 um
margins kept (1266034)      +50.0 ps  +6.9 ps  16          4.2%     yes: 18.3 um
=========================== ========= ======== =========== ======== ========================

In the first layout the second ADC capture stood at the foot of the column
(y = 0), so its 98 data wires crossed over the banks and met bank 1's pins
at its pin edge, where global routing reported most of its 53 congested
spots (x 85 to 94 um, y 0 to 23 um). Raised to the top of the space under
the second code capture, it crosses the base's column mostly above the banks.

The clock tree stage read the top's registers 30.1 ps after the tiles'
registers at FF (aim 0). The register tree of 2,702 registers took six
levels where the base's 2,405 took five (latency 211 against 191 ps), so
hold repair buffered the capture bus from tile 0 into the deskew: 1,772 hold
buffers on 333 end points, against 963 on 345 in the base. Hung on the trunk
where it passes the first west node, the tree skips the trunk's run to the
middle of the row and back. Its registers then arrived 55.6 ps early, two
delay buffers at its root brought them to 7 ps after the tiles' in the routed
layout, and hold buffers fell to 3.8%.

The spare check on that layout failed. 199 cells, 100 of them deskew flops,
had spread into the north margin over tile 0, up to 19 um east of the band,
and 24 lay beyond 20 um of a spare flip-flop (worst 22.0 um). The band holds
about a quarter more cells than the base's (12,265 against 9,711 in the final layouts),
densest at its north end beside tile 0's capture pins. Placement blockages
over the margins of the tile row in global placement keep them in the band.
A first version kept the blockages through detailed placement, which failed
its placement check on the taps under them. The next removed them after the
legaliser, and the port buffers of ``code_in``, which stand in those margins
beside their pins, were pushed into the band: placement read -507 ps on
``code_in[98]`` into tile 7. The blockages now go after global placement.

Sign-off runs 42 and 43 took the sign-off command's logic, timing and layout
groups (and, in run 42, its decks) on the first layout and on the last,
before the derivative's bench could run its workload, so both failed their
power and drop checks for want of the workload's activity.

============ =========================== ========= ========= ========================================
Run          Layout                      Setup     Hold      Result
============ =========================== ========= ========= ========================================
42           first column, a03bcd2       +32.1 ps  +1.6 ps   19 passed (DRC and LVS too); power and
                                                             drop could not run
43           margins kept, 629e107       +48.5 ps  +10.0 ps  17 passed; power and drop: the bench's
                                                             workload failed on the final netlist
============ =========================== ========= ========= ========================================

Tests of the derivative
-----------------------

The derivative's bench (``tests/bench/dpd_top_c512_tb.sv`` with the shared
files ``dpd_bench_*.svh``) was written from the interface. It runs every base
test against the derivative with the derivative's expectations, and the new
tests inside the same twelve runs. ``make c512-bench-bad`` plants twelve
one-line faults in copies of the RTL, and each fails its run (at 8a945b0):

======================================================= ============== ==========================================================================
Planted fault                                           Run            First failing line
======================================================= ============== ==========================================================================
ADC pair select one word late                           capture        read of 0x1000 (size 2) returned 0x59690393, 0x6e608901 expected
finish term at 256 for a 512-word capture               capture        CAPTURE_BUSY low at edge 2446, before ADC word 511 was sampled at edge 2694
a 256-word capture writing code words past 255          capture        read of 0x4000 (size 2) returned 0x38114988, 0x39a69d79 expected
second of two 512-word captures run at 256              capture        CAPTURE_BUSY low at edge 19618, before ADC word 511 was sampled at edge
                                                                       19867
ADC pair select taken from the code counter             delay_capture  read of 0x17fc (size 2) returned 0x0001d8c4, 0x00017800 expected
ID bit 15 stuck at 0                                    ahb            read of 0x0000 (size 2) returned 0x4450030b, 0x4450830b expected
code words 256 to 511 decoded at 0x6000                 ahb            unknown HRDATA in an OKAY response
depth taken from data bit 8                             delay_register read of 0x0024 (size 2) returned 0x00000100, 0x00000200 expected
depth register reset only with the compute side         delay_register read of 0x0024 (size 2) returned 0x00000200, 0x00000100 expected
depth register cleared by ``rst_n``                     reset_compute  read of 0x0024 (size 2) returned 0x00000100, 0x00000200 expected
strobe drop window closed over words 256 to 511         swap           strobes at n0 + N - 40, n0 + N + 5 and n0 + N + 16 + D, then at
                                                                       n0 + N + 17 + D, N = 512: DROP_COUNT 10 to 11 and SWAP_COUNT 11 to 14,
                                                                       steps of 3 and 1 expected
second code SRAM enabled in scan shift                  delay_resets   read of 0x4000 (size 2) returned 0xf9de8f1c, 0x2f7e097f expected
======================================================= ============== ==========================================================================

The review (*Ibarra-DPD design review*, Release 3.0 review) found that no
bench held the derivative at depth 256 to the base in absolute terms, since
each finds a capture's start from the design. The lock-step bench
(``make lockstep-test``) drives both products with the same traffic and
compares every output port at every edge of both clocks, with ID bit 15
checked apart. ``make lockstep-bad`` plants five faults in the derivative
alone, and each is refused:

============================================= ========= ==================================================================
Planted fault                                 Run       First failing line
============================================= ========= ==================================================================
capture command taken one edge late           captures  calibration: ahb_hrdata differs at the hclk rise: 0x96bfd2ac on
                                                        dpd_top and 0x37893216 on dpd_top_c512
finish term at 257                            captures  capture 1 at D = 1: ahb_hrdata differs, 0x4 on dpd_top and 0x6 on
                                                        dpd_top_c512 (CAPTURE_BUSY still set)
ADC word 256 written at depth 256             captures  derivative alone: capture at N = 256 after it: ADC word 256 part 0
                                                        changed from 0x94c691e4 to 0x16760c59
code half from the wrong address bit          registers calibration: ahb_hrdata differs, 0x3566425 on dpd_top and unknown
                                                        on dpd_top_c512
ADC half from the wrong address bit           registers first capture read back: ahb_hrdata differs, 0x61c1a898 on dpd_top
                                                        and unknown on dpd_top_c512
============================================= ========= ==================================================================

The ADC write of word 256 at depth 256 changes no port that the base has, so
the lock-step bench finds it only in its last part, which runs the derivative
alone. Its unknown-value checks work only in the four-state simulator.

Sign-off
--------

Run 44 is ``make signoff --record`` from a clean clone of 8a945b0. The tile
(27 checks) and the base (29 checks) ended in SIGNOFF PASS, with every figure
of release 2.3's run 40, since their layouts are release 2.1's and 2.3's: the
hand-off check found the tile's GDS, LEF and netlist equal to release 2.1's
and the base's to release 2.3's. The derivative's gatesim failed on the final
netlist in one run:

::

    FAIL  gatesim      23 of 24 items passed, 347 s
            fail final/test=delay_resets: fails from seed1, seed2, seed3, ones:
            BENCH FAIL delay_resets: wait state or ERROR without a transfer to the slave

The bench shifts the chains in the middle of a 512-word capture. On the
netlist the shift fills the AHB slave's registers, and the bench's response
monitor kept judging the slave's outputs, which the interface leaves
undefined until the reset that ends a scan test. The RTL has no chains, so
the bench passed there. The monitor now waits for that reset (ed2c9c2), and
run 44b, the derivative's sign-off again in the same clone at 388e064 on run
44's layout, ended in SIGNOFF PASS with 29 checks:

::

    PASS  slack        36 of 36 items passed, 51 s
    PASS  power        4 of 4 items passed, 286 s
    PASS  ir           2 of 2 items passed, 405 s
    PASS  gatesim      24 of 24 items passed, 439 s
    PASS  mutants      2 of 2 items passed, 1054 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1419 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dpd_top_c512: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The rest of run 44 ran on: the hand-off set and its check passed, every own
check passed on the final layouts and netlists of both tops (``make -k
checks`` and ``make -k TOP=dpd_top_c512 checks``), and each of the 35 planted
bad inputs, the derivative's two among them, was refused. The derivative's
power counts the second pair: ``high_half.u_adc_capture.u_macro`` draws
0.12 mW of internal power in the workload, where the base's workload, with no
capture, leaves its capture SRAMs unclocked.

========================================== ======================== ======================== ==========================
Figure                                     ``dpd_top`` 2.3 (run 40) ``dpd_top`` 3.0 (run 44) ``dpd_top_c512`` (run 44b)
========================================== ======================== ======================== ==========================
setup, functional, SS                      +44.2 ps                 +44.2 ps                 +48.5 ps
setup, shift, SS                           +236.3 ps                +236.3 ps                +126.2 ps
hold, functional and shift (FF)            +10.1 ps                 +10.1 ps                 +10.0 ps
flat timing, every path, setup SS          +17.8 ps                 +17.8 ps                 +17.8 ps
flat timing, every path, hold FF           +10.6 ps                 +10.6 ps                 +10.3 ps
flat timing, wrap setup SS                 +247.0 ps                +247.0 ps                +239.1 ps
power, TT, workload                        198.25 mW (206.9)        198.25 mW (206.9)        204.22 mW (210.9)
static IR drop                             0.90%                    0.90%                    0.66%
cells, synthesized and placed              6,657 and 9,711          6,657 and 9,711          7,443 and 11,553
SLVT share                                 6.5%                     6.5%                     6.8%
hold buffers                               4.99%                    4.99%                    4.33%
insertion and skew, all tiles, SS          411.9 to 438.7, 26.7 ps  411.9 to 438.7, 26.7 ps  428.9 to 448.5, 19.6 ps
spares and their worst reach               1.66%, 18.3 um           1.66%, 18.3 um           1.42%, 18.3 um
router markers                             0                        0                        0
wire length                                110,573 um               110,573 um               172,473 um
die area and aspect                        109,507 um2, 4.97:1      109,507 um2, 4.97:1      115,538 um2, 5.24:1
coverage, lines and branches               99.2%, 99.2%             99.2%, 99.2%             99.2%, 99.2%
mutants                                    96.7%                    96.7%                    93.3%
========================================== ======================== ======================== ==========================

The base loses no slack. The derivative's shift setup is 110 ps below the
base's. Its worst shift path is ``rst_n`` into the first stage of the compute
reset's synchroniser on ``hclk`` (``u_compute_reset_seen``), which the
flat check reads at +143.5 ps: the pin's wire crosses the second memory
column, 40.6 um more than in the base, and the reset it drives in test mode
reaches 2,911 registers against 2,610. The wire length grows by 56%, mostly
the second pair's write data, addresses and read data across the base's
memories and the wider read multiplexer.

Two of the derivative's 30 drawn mutants survive. One is the base's survivor,
the capture command synchroniser's first stage inverted. The other holds the
read server's ``!capture_running`` term at 1 in the ADC read enable. The
slave refuses every capture read from the cycle that takes CAPTURE until the
completion has crossed back, and a reset that ends a capture resets both
sides, so no bus access reaches that term while a capture runs, and no bench
can kill the mutant.

Release runs
------------

Release 3.0 is commit a0eb69f, which adds this record and run 44b's figures
to ``runs/signoff.csv``. In run 44's clone at a0eb69f, ``make handoff``
rebuilt no stage and wrote the set with a manifest naming a0eb69f and a clean
tree, and ``make handoff-check`` passed. The release runs (run 45) on that
build ended as follows:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dpd_top_c512: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 46 repeated ``make signoff --record`` from a clean clone of 2bb09a3,
after these records, in 61 minutes. The tile (27 checks), ``dpd_top`` (29)
and ``dpd_top_c512`` (29) ended in SIGNOFF PASS with every figure of runs 44
and 44b, so ``runs/signoff.csv`` did not change, and the hand-off check, the
own checks on both tops and the 35 bad inputs passed as in run 44.

A CI dry run from a clean
clone of a0eb69f with an empty HOME gave 28 passed, 0 failed, in 22 minutes
beside the release runs.

Not run and open
----------------

- The derivative's bench runs its capture reads with ``hclk`` at 1 GHz, not
  the interface's 250 MHz, to keep its runs within the sign-off command's
  40 s (38 s in run 44b). The workload, extremes and reset sweep runs keep
  250 MHz (*Ibarra-DPD design review*, row 87).
- Review rows 86, 88 and 89 stay open: the edge at which a reset stops a
  capture is not pinned, three strobe cases around long captures are not
  tested, and that only one SRAM of a pair is enabled is seen only in shift,
  reset and power.
- The derivative's layout differs from the base's by settings that name the
  product (the second pair's column, the trunk tap, the blocked margins), so
  the base keeps release 2.3's flow exactly. None of the three was tried on
  the base.
- The derivative's checks on bad inputs other than the scan enable and memory
  scan cases are planted on the base's layout. The spare check's case of a
  cell a tile pitch east of tile 0 cannot be planted on the derivative, which
  has no logic cell east of tile 0.
- The power figures of both tops rest on the SRAMs' typical-only Liberty and
  leave glitch power out.
