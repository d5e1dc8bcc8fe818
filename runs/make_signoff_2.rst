Make signoff 2: both levels again at commit e74d800
===================================================

``make signoff`` ran from a fresh clone of commit e74d800 with an empty build
folder, from 12:40 to 13:20 UTC on 2026-12-23, this time without
``--record``, so that the record check compared every main figure with
runs/signoff.csv as written by make signoff 1 (commit 22a6989). Between the
two commits the top's repair sequence and the tile's and top's GDS and ECO
scripts were shared, the flat timing check gained its every-path judgement,
and documents changed; the RTL, constraints and settings did not.

Sign-off, tile
--------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  equiv        5 of 5 items passed, 70 s
    PASS  parasitics   3 of 3 items passed, 74 s
    PASS  electrical   13 of 13 items passed, 76 s
    PASS  slack        30 of 30 items passed, 76 s
    PASS  corners      11 of 11 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 98 s
    PASS  crossings    2 of 2 items passed, 112 s
    PASS  routing      6 of 6 items passed, 151 s
    PASS  exceptions   3 of 3 items passed, 254 s
    PASS  constrained  19 of 19 items passed, 254 s
    PASS  clocks       10 of 10 items passed, 254 s
    PASS  sdc          20 of 20 items passed, 255 s
    PASS  coverage     3 of 3 items passed, 405 s
    PASS  rtl          6 of 6 items passed, 478 s
    PASS  bench        10 of 10 items passed, 646 s
    PASS  gatesim      16 of 16 items passed, 720 s
    PASS  drc          3 of 3 items passed, 734 s
    PASS  mutants      2 of 2 items passed, 734 s
    PASS  power        3 of 3 items passed, 763 s
    PASS  ir           2 of 2 items passed, 788 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Sign-off, top
-------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  parasitics   3 of 3 items passed, 44 s
    PASS  electrical   13 of 13 items passed, 45 s
    PASS  slack        36 of 36 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  corners      11 of 11 items passed, 53 s
    PASS  crossings    8 of 8 items passed, 55 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  rtl          6 of 6 items passed, 76 s
    PASS  clocks       16 of 16 items passed, 150 s
    PASS  bench        12 of 12 items passed, 151 s
    PASS  constrained  19 of 19 items passed, 152 s
    PASS  exceptions   3 of 3 items passed, 153 s
    PASS  sdc          21 of 21 items passed, 160 s
    PASS  power        4 of 4 items passed, 244 s
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  routing      6 of 6 items passed, 307 s
    PASS  macros       19 of 19 items passed, 350 s
    PASS  lvs          7 of 7 items passed, 353 s
    PASS  ir           2 of 2 items passed, 405 s
    PASS  gatesim      16 of 16 items passed, 483 s
    PASS  mutants      2 of 2 items passed, 808 s
    PASS  drc          3 of 3 items passed, 1392 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both records passed (16 figures of the tile, 17 of the top), and the figures
line for each level equals make signoff 1's.

Own checks
----------

``make -k checks`` gave the same figures as make signoff 1, every line PASS,
and the new every-path lines:

========================== ========== ==================================================
Session                    Worst      Path
========================== ========== ==================================================
setup, functional, SS      +16.5 ps   inside tile 11, ``u_products.code_q`` to a cube term
hold, functional, SS       +11.3 ps   inside tile 4, ``u_alignment.input_q`` to ``capt_out``
hold, functional, FF       +5.4 ps    inside tile 15, ``u_alignment.input_q`` to ``capt_out``
setup, shift, SS           +299.7 ps  ``rst_n`` to the compute reset's first stage
hold, shift, FF            +5.4 ps    as in functional operation
========================== ========== ==================================================

``make -k checks-bad`` failed each check on its planted bad input, as it
must; the bad constraints also failed both every-path lines at SS (setup
-1,985.9 ps, hold -384.3 ps).
