Make signoff 1: both levels from a clean checkout at commit 22a6989
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
22a6989 with an empty build folder, from 09:14 to 09:46 UTC on 2026-12-23
(32 minutes on 15 cores: 8 layout threads, 8 sign-off jobs). It built the
tile from synthesis to GDS and its views, ran the sign-off command on the
tile, built the top to GDS with the tile's views, ran the sign-off command on
the top, and then the own checks and each of them on its bad input. It ended
with ``make signoff: exit 0``. The run is rows 13 (tile) and 14 (top) of the
runs table, and its figures are those of runs/signoff.csv.

Sign-off, tile (run 13)
-----------------------

The verdict lines as printed, in the order the checks ended, with repeated
lines left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 7 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  design       14 of 14 items passed, 37 s
    PASS  parasitics   3 of 3 items passed, 49 s
    PASS  equiv        5 of 5 items passed, 49 s
    PASS  electrical   13 of 13 items passed, 50 s
    PASS  slack        30 of 30 items passed, 51 s
    PASS  corners      11 of 11 items passed, 55 s
    PASS  lvs          7 of 7 items passed, 71 s
    PASS  routing      6 of 6 items passed, 143 s
    PASS  exceptions   3 of 3 items passed, 176 s
    PASS  clocks       10 of 10 items passed, 176 s
    PASS  constrained  19 of 19 items passed, 176 s
    PASS  sdc          20 of 20 items passed, 177 s
    PASS  bench        10 of 10 items passed, 188 s
    PASS  crossings    2 of 2 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 308 s
    PASS  drc          3 of 3 items passed, 477 s
    PASS  gatesim      16 of 16 items passed, 481 s
    PASS  mutants      2 of 2 items passed, 488 s
    PASS  power        3 of 3 items passed, 508 s
    PASS  ir           2 of 2 items passed, 527 s
    PASS  rtl          6 of 6 items passed, 576 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_codes_per_cycle=16 bench_cycles=2751 synth_cells=17436
    die_area_um2=4938.1 core_area_um2=4938.1 cell_area_um2=3014.1
    wire_length_um=86424 power_mw=11.707 period_ns=0.88889
    setup_slack_ns=0.001022 hold_slack_ns=0.003547 timed_endpoints=12858
    exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dpd_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The tile's figures equal those of its run 9 at commit e72b440: its RTL, flow
and constraints are unchanged, and the flow repeats with its thread count
pinned. The rtl check proved the next state of 1,890 of the 3,046 registers
and compared the rest over 64 random runs of 20,000 cycles, with no
difference. Mutants: 30 of 30 caught. Coverage: 100% of lines and branches.
Drop 0.31% (VDD) and 0.33% (VSS), taken at the tile's own M6 pins as ideal
supplies.

Sign-off, top (run 14)
----------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  parasitics   3 of 3 items passed, 37 s
    PASS  electrical   13 of 13 items passed, 38 s
    PASS  slack        36 of 36 items passed, 39 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  corners      11 of 11 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  rtl          6 of 6 items passed, 115 s
    PASS  clocks       16 of 16 items passed, 117 s
    PASS  constrained  19 of 19 items passed, 117 s
    PASS  exceptions   3 of 3 items passed, 122 s
    PASS  sdc          21 of 21 items passed, 124 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  crossings    8 of 8 items passed, 173 s
    PASS  bench        12 of 12 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 191 s
    PASS  gatesim      16 of 16 items passed, 203 s
    PASS  power        4 of 4 items passed, 206 s
    PASS  routing      6 of 6 items passed, 208 s
    PASS  lvs          7 of 7 items passed, 240 s
    PASS  ir           2 of 2 items passed, 304 s
    PASS  macros       19 of 19 items passed, 326 s
    PASS  mutants      2 of 2 items passed, 696 s
    PASS  drc          3 of 3 items passed, 1202 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_codes_per_cycle=16 bench_cycles=2751 synth_cells=6555
    die_area_um2=1.0942e+05 core_area_um2=1.0262e+05 cell_area_um2=1469.8
    wire_length_um=1.068e+05 power_mw=211.99 period_ns=0.88889
    setup_slack_ns=0.07445 hold_slack_ns=0.010128 timed_endpoints=20968
    exceptions=16 excepted_endpoints=250 max_delays_ns=3.7778
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack at SS +74.5 ps (functional) and +284.9 ps (shift), hold +10.1 ps
(FF, both modes). Drop 1.09% (VDD) and 1.64% (VSS) at the 240 and 170 feed
points of the M9 straps. The equiv and rtl checks proved all 5,850 macro
inputs, tile 0's scan inputs among them, with scan held off. One mutant of
30 survived: the first stage of the capture engine's command synchroniser
inverted. The receiver's ``seen`` register follows the synchronised toggle
while in reset, so the inversion cancels out of ``toggle != seen`` after any
reset of two edges or more; no test of a block that is reset before use can
tell the two apart. Coverage: 99.2% of lines and 99.1% of branches; the
lines not covered are the default arms of two case statements, in the AHB
slave and the loader.

Own checks
----------

``make -k checks`` on the same build, every line PASS:

=========================================== ====================================================
Check                                       Measured
=========================================== ====================================================
channels                                    15 channels of 3.888 um; 4,605 nets, offsets equal,
                                            routed 3.920 to 3.968 um, each joining its two pins
budgets                                     SLVT tile 14.5%, top 4.1%; hold buffers tile 2.77%,
                                            top 5.75%; tile starting utilisation 57.18%
flat timing, func SS                        insertion 408.5 to 441.5 ps, skew 33.0 ps, wrap
                                            registers within 12.8 ps, port registers 18.5 ps
                                            from their mean; worst setup +272.5 ps (wrap),
                                            worst hold +48.8 ps (hist)
flat timing, func FF                        worst hold +19.6 ps (hist), insertion 288.0 to
                                            311.6 ps, skew 23.7 ps
flat timing, shift                          hold +151.9 ps (SS), +62.5 ps (FF) on the scan hops
scan                                        tile 16 chains, top 18 chains, every scan flop on
                                            a chain, 64 bits flushed through each
reset                                       AHB response and interrupt known at all 59 fabric
                                            edges, 5,552 coefficient and control bits known at
                                            all 200 compute edges, scan outputs known in shift
=========================================== ====================================================

``make -k checks-bad`` then ran each check on its planted bad input, and each
failed as it must.
