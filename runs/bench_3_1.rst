The tops' sign-off bench after release 3.1
==========================================

The sign-off configurations of ``dpd_top`` and ``dpd_top_s7`` name the base's
design file, whose bench listed twelve runs: ``delay_register`` and
``delay_write`` apart, and no ``capture_strobes``. Release 2.3 took release
2.2's strobe rule into the RTL and its tests into the base testbench, where
the runs ``capture_strobes`` and ``delay_register_write`` combine them, but
only release 2.2's ECO configuration had listed those two names. The rule
that drops frame strobes during a capture was therefore never run by
sign-off's gate-level simulation of ``dpd_top`` at releases 2.3 and 3.0, or
of ``dpd_top_s7`` at 3.1, and the top's coverage and mutant figures of those
releases were measured without it. It ran on the RTL only, in ``make test``
and CI. This record covers the function runs 50a to 50f that found what the
corrected list leaves uncaught, run 51, ``make signoff --record`` of all five
levels at bdeb145, the long capture's run 51b at 2564772 and the tops'
release runs 52.

What changed
------------

============================== ================================================================
Part                           Change
============================== ================================================================
base design file               ``delay_register`` and ``delay_write`` run as one
                               (``delay_register_write``), and ``capture_strobes`` is added; the
                               list keeps twelve runs, the most that sign-off takes
coefficient set bench          ``tests/bench/coefficient_sets_tb.sv``: ``load_cut`` cuts a load
                               with ``hresetn`` at tile 4's word of term 0 and checks that the
                               standby set keeps no word from the cut edge on; ``reset_swap``
                               swaps straight after ``rst_n`` and checks the unity set on every
                               phase; ``make sets-test`` and ``make sets-bad`` (five planted
                               faults)
sign-off configurations        the base and 7:1 tops list the new bench as an extra bench
make test and CI               run ``make sets-test``; CI also ``make sets-bad``
documents                      the edge of each load word (*Ibarra-DPD specification*, Loader)
                               and the edge at which ``hresetn`` cuts a load (*Ibarra-DPD
                               interface*, Resets), from which ``load_cut`` plans its cut
============================== ================================================================

The tile levels' configurations keep their list (``delay_register`` and
``delay_write`` apart, no strobe runs). The strobe rule is the top's, and the
tile's coverage and mutants are measured on the tile inside the top bench.
The long capture's bench is its own, with twelve runs of its own, and did not
change. The testbench itself is locked and did not change either.

Mutants
-------

The function runs take the sign-off command's lock, design, bench, coverage
and mutant groups, or the mutants alone. The draw follows the RTL's text, and
each level drew the same mutants in every run (compared in the runs'
tables).

===== ======= ======================================== ============ ============ ====================================
Run   Level   Commit and bench                         All          Control      Survivors
===== ======= ======================================== ============ ============ ====================================
50a   top     19090a1, release 3.1's list              29 of 30     20 of 20     7; 107 counted as caught when its
                                                                                 ``delay_capture`` run hung
50b   top     544f720, the corrected list              29 of 30     19 of 20     7, 107
50c   top     bdeb145, with the coefficient set bench  29 of 30     20 of 20     7
50d   tile    544f720                                  30 of 30     16 of 20     100, 102, 103, 108
50e   tile    9f998f3 (release 2.1's RTL and bench)    30 of 30     20 of 20     none
50f   tile    bdeb145, with the coefficient set bench  30 of 30     16 of 20     100, 102, 103, 108
              as a scratch extra bench
===== ======= ======================================== ============ ============ ====================================

Survivor 7 is the inverted first stage of the capture engine's command
synchroniser, as at every release since 1.0.

Survivor 107 holds tile 4's standby clock gate open. The standby registers
load only on a word for their tile and term, so the gate makes a difference
only for a word whose valid bit is low. The loader sends one such word: at
the edge that first sees a fabric reset it clears valid but still registers
the step's tile, term and value. No locked test cuts a load at tile 4's
word, and at 19090a1 the mutant counted as caught only because the
simulation of its ``delay_capture`` run hung, which a run in another order
at 544f720 did not. ``load_cut`` plans the LOAD and the ``hresetn`` fall from
the two documented edges so that the loader's reset lands on tile 4's word,
checks from the port timing that it did, and then swaps and compares all 16
phases with the kept set. In run 50c the extra bench's ``load_cut`` caught
107. The locked bench alone, which binds at a release, stays at 19 of 20.

Survivors 100, 102, 103 and 108 of the tile's draw load a word into the
standby set while the tile is in reset (terms 3, 2, 1 and 7). Release 2.1's
loader left the last word on the load bus when idle, so a tile in reset saw
it, and release 2.1's bench caught all four (run 50e). Since release 2.3 the
loader puts zeros on the idle bus, and a word can reach a tile at its last
reset edge only if a load runs through an ``rst_n`` pulse of under about
10 ns, shorter than the interface's 12 ns minimum. The four drawn mutants
passed both runs of the coefficient set bench in run 50f, whose tile
configuration listed it as an extra bench (a scratch copy, not committed).
Copies of the RTL with each of the four planted by hand did the same, and
failed ``reset_swap`` with release 2.1's idle bus put back. They stay
survivors, with this reason, which rests on reasoning and these simulations
and not on a proof. ``reset_swap`` catches the faults that the
mutants' names suggest (the standby set never reset, bit 0 of a term's unity
value inverted), and ``make sets-bad`` plants them.

Run 51
------

Run 51 is ``make signoff --record`` from a clean clone of bdeb145 on this
machine, about 90 minutes with the flows already built in the clone. Every
level passed, every figure that the record keeps was as before, and
``runs/signoff.csv`` did not change. The layouts are release 3.1's: the
hand-off check found the tile's, the base's and the long capture's GDS, LEF
and netlist equal to the digests of releases 2.1, 2.3 and 3.0, and the 7:1
levels' pins and synthesized netlists as in release 3.1. Every own check
passed, and each of 67 planted bad inputs was refused.

::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_tile_s7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dpd_top_c512: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dpd_top_s7: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The base top's function groups (the 7:1 top's read the same)::

    PASS  bench        16 of 16 items passed, 570 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1378 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
            note: survivor 7 (all): rtl/common/dpd_sync.sv:10: u_capture_engine.u_command.u_sync.first_stage inverted
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

Gate-level simulation ran ``capture_strobes`` and ``delay_register_write`` on
the synthesized and the final netlists of both tops, from three random starts
and from all ones, and both passed. The long capture's draw holds the base's
survivor 107 as its number 110, which its own bench leaves (control 19 of 20
in run 51). From 2564772 its configuration lists the coefficient set bench
too, with the define that selects the long capture. Run 51b is its sign-off
with ``--record`` in a clone of that commit on run 51's build: it passed with
29 checks and the same recorded figures, and its control draw reads 20 of 20
(19 of 20 without the extra benches); over all modules it keeps release
3.0's 28 of 30.

=========================== ============ =============== ============ ================ ==============
Figure                      ``dpd_tile`` ``dpd_tile_s7`` ``dpd_top``  ``dpd_top_c512`` ``dpd_top_s7``
=========================== ============ =============== ============ ================ ==============
lines, branches             100%, 100%   100%, 100%      99.2%, 99.2% 99.2%, 99.2%     99.2%, 99.2%
mutants, all                30 of 30     30 of 30        29 of 30     28 of 30 (51b)   29 of 30
mutants, control            16 of 20     16 of 20        20 of 20     20 of 20 (51b)   20 of 20
control, design's bench     16 of 20     16 of 20        19 of 20     19 of 20 (51b)   19 of 20
bench runs in all           40 s         36 s            43 s         62 s (51b)       45 s
=========================== ============ =============== ============ ================ ==============

Run 52 is the sign-off command's release runs (``--release``) of the three
tops in run 51's clone at 3a01cc5. Each passed with nothing open, and each
record check found the figures of ``runs/signoff.csv``. At a release the
extra benches do not count, so each top's control draw reads 19 of 20 and
names tile 4's gate mutant as its survivor::

    SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_top_c512: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_top_s7: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s

Not run or unchecked
--------------------

- The coefficient set bench is an extra bench, so at a release it counts for
  neither coverage nor mutants, and each top's release figure stays 19 of 20
  in the control draw.
- ``load_cut`` needs the simulator's clock phases to come round to a cut at
  tile 4's word within 64 ``hclk`` cycles. The simulator rounds the ``clk``
  half period to 1 ps, so they do; the bench fails, and never passes, where
  they don't.
- The same gate fault in tile 3 or tile 5 is not caught: tile 3's word is
  valid, and no word with valid low carries tile 5. Only tile 4 is drawn.
- The tiles' configurations do not list the new bench, which catches none
  of their survivors (run 50f).
- Sign-off's gate-level simulation runs the design's twelve runs alone. The
  extra benches run on the RTL in the coverage and mutant checks, so the
  coefficient set bench has run on no netlist.
- After run 52 the start-up of the coefficient set bench and of the
  long-capture bench moved into one include (``dpd_bench_start.svh``), and
  their planted-fault targets into one make macro. Both benches and all their
  planted faults passed as before in ``make sets-test``, ``sets-bad`` (both
  products), ``long-capture-test`` and ``long-capture-bad``, and the
  coefficient set bench built and passed with the sign-off command's
  simulator options, but no sign-off ran this text.
- Run 51b took the long capture's sign-off on a copy of run 51's build in a
  second clone, not from a clean checkout; the flows were not run there.
- Run 52 did not rebuild the hand-off set: the clone's set is run 51's, whose
  manifest names bdeb145. The commits after it change the bench, its make
  targets, the long capture's configuration, CI and documents, and no input
  of a layout or view. The tiles had no release run at these commits; their
  configurations and bench are those of run 49.
