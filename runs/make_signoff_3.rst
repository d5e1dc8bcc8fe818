Make signoff 3 and the release runs: release 1.0 at commit a72aa7e
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
a72aa7e with an empty build folder, from 17:39 to 18:23 UTC on 2026-12-23
(run 19). It built both levels on the 5:1 outline to GDS and their views,
ran the sign-off command on each with ``--record``, built the hand-off set and
ran the own checks and their bad inputs. ``make signoff`` ended with exit 0.
The recorded figures equal those already committed in runs/signoff.csv, and the
run left the clone's tree clean, pictures included. The hand-off manifest names
commit a72aa7e with the tree clean.

The sign-off command then ran with ``--release`` at both levels on the same
build (run 20), since it takes ``--record`` and ``--release`` only in separate
runs. A first attempt with both flags in one ``make signoff`` run, at aef4e7e,
stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``; its own checks passed on the layouts
it had built.

Sign-off, tile (run 19)
-----------------------

::

    signoff 1.6d: dpd_tile (block, asap7); logs in /var/cache/ibarra-release/signoff/dpd_tile
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 25 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  parasitics   3 of 3 items passed, 84 s
    PASS  electrical   13 of 13 items passed, 85 s
    PASS  slack        30 of 30 items passed, 87 s
    PASS  corners      11 of 11 items passed, 87 s
    PASS  crossings    2 of 2 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 118 s
    PASS  equiv        5 of 5 items passed, 129 s
    PASS  routing      6 of 6 items passed, 161 s
    PASS  exceptions   3 of 3 items passed, 304 s
    PASS  clocks       10 of 10 items passed, 304 s
    PASS  constrained  19 of 19 items passed, 304 s
    PASS  sdc          20 of 20 items passed, 305 s
    PASS  coverage     3 of 3 items passed, 529 s
    PASS  bench        10 of 10 items passed, 532 s
    PASS  power        3 of 3 items passed, 668 s
    PASS  ir           2 of 2 items passed, 702 s
    PASS  gatesim      16 of 16 items passed, 711 s
    PASS  drc          3 of 3 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 732 s
    PASS  rtl          6 of 6 items passed, 764 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_codes_per_cycle=16 bench_cycles=2751 synth_cells=17436 die_area_um2=4895.1 core_area_um2=4895.1 cell_area_um2=3020.2 wire_length_um=86521 power_mw=11.771 period_ns=0.88889 setup_slack_ns=0.00317 hold_slack_ns=0.00234 timed_endpoints=12858 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off, top (run 19)
----------------------

::

    signoff 1.6d: dpd_top (block, asap7); logs in /var/cache/ibarra-release/signoff/dpd_top
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  parasitics   3 of 3 items passed, 47 s
    PASS  electrical   13 of 13 items passed, 47 s
    PASS  slack        36 of 36 items passed, 48 s
    PASS  corners      11 of 11 items passed, 48 s
    PASS  placement    4 of 4 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  exceptions   3 of 3 items passed, 172 s
    PASS  clocks       16 of 16 items passed, 172 s
    PASS  constrained  19 of 19 items passed, 172 s
    PASS  sdc          21 of 21 items passed, 182 s
    PASS  crossings    8 of 8 items passed, 184 s
    PASS  grid         7 of 7 items passed, 212 s
    PASS  bench        12 of 12 items passed, 228 s
    PASS  rtl          6 of 6 items passed, 246 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  power        4 of 4 items passed, 273 s
    PASS  routing      6 of 6 items passed, 296 s
    PASS  gatesim      16 of 16 items passed, 307 s
    PASS  macros       19 of 19 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 380 s
    PASS  ir           2 of 2 items passed, 449 s
    PASS  mutants      2 of 2 items passed, 854 s
    PASS  drc          3 of 3 items passed, 1628 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_codes_per_cycle=16 bench_cycles=2751 synth_cells=6555 die_area_um2=1.0951e+05 core_area_um2=1.0194e+05 cell_area_um2=1426.3 wire_length_um=1.0889e+05 power_mw=213.1 period_ns=0.88889 setup_slack_ns=0.088566 hold_slack_ns=0.009897 timed_endpoints=20968 exceptions=16 excepted_endpoints=250 max_delays_ns=3.7778
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks (run 19)
-------------------

Every own check passed, and each failed on its planted bad input as it must.
Some lines of ``make -k checks``:

::

    PASS tiles: 16 in one row, all R0
    PASS channel width: 3.888 to 3.888 um (limit 10.0 um)
    PASS routed length within 2.0 um of the channel: 4605 nets, 3.920 to 3.968 um (longest _07525_)
    PASS SLVT share tile: 2921 of 19761 cells, 14.8% (limit 35%)
    PASS hold buffers tile: 81.5 of 3020.2 um2, 2.70% (limit under 8%)
    PASS SLVT share top: 729 of 9221 cells, 7.9% (limit 35%), 20 blocks left out
    PASS hold buffers top: 59.4 of 1426.3 um2, 4.17% (limit under 8%)
    INFO placed cells partition: 16 x 19761 + 9221 = 325397
    PASS starting utilisation tile: 57.68% of 37.152 x 131.760 um (488 rows), 58.64% at 8 rows fewer, for 58% (17436 cells, 2823.5 um2 with scan ...
    PASS setup func SS wrap: 28 pins, 28 endpoints, worst 280.5 ps (tile[15].u_tile/u_alignment.w1_q[7]$_DFF_P_/QN to tile[0].u_tile/u_alignment ...
    PASS hold func SS wrap: 28 pins, 28 endpoints, worst 348.7 ps (tile[15].u_tile/u_alignment.input_q[0]$_DFF_P_/QN to tile[0].u_tile/u_alignme ...
    PASS setup func SS every path: worst 7.8 ps (tile[10].u_tile/u_multiply.term[4].value_q[1]$_DFF_P_/QN to tile[10].u_tile/u_multiply.square_s ...
    PASS hold func SS every path: worst 25.5 ps (u_swap_control.swap_strobe$_SDFF_PP0_/QN to u_capture_engine.slot[7].delayed.stage[2][1]$_DFF_P ...
    PASS insertion func SS: 400.6 to 431.4 ps at 48736 registers of 16 tiles (limit 595.0)
    PASS skew func SS: 30.8 ps across all tiles (limit 100.0)
    PASS wrap registers func SS: 28 launch and 42 capture within 11.6 ps (limit 35.0)
    PASS port registers func SS: 7968 of 16 tiles, mean 419.9 ps, farthest 18.1 ps off (tile[15].u_tile/u_multiply.term[13].operand_part[1].coef ...
    PASS hold func FF hist: 420 pins, 420 endpoints, worst 18.0 ps (tile[3].u_tile/u_alignment.input_q[3]$_DFF_P_/QN to tile[4].u_tile/u_alignme ...
    PASS hold func FF every path: worst 10.4 ps (u_capture_engine.slot[2].delayed.stage[7][10]$_DFF_P_/QN to u_capture_engine.slot[2].delayed.st ...
    INFO insertion func FF: 281.7 to 307.7 ps at 48736 registers of 16 tiles (limit 595.0)
    PASS scan flops on a chain: 3046 of 3046
    PASS flops without scan: 0 (at most 0)
    PASS scan flops on a chain: 51315 of 51315
    PASS flops without scan: 4 (at most 4), {u_compute_reset.first_stage$_DFF_P_} {u_compute_reset.second_stage$_DFF_P_} {u_fabric_reset.first_s ...
    PASS reset: hreadyout, hresp and irq known at all 59 fabric edges after reset
    PASS reset: 5552 coefficient and control register bits of 16 tiles known at all 200 compute edges

Release runs (run 20)
---------------------

``signoff run signoff/dpd_tile.toml --release -j 8`` and the same for the top
ran on run 19's build from 18:23 to 19:05 UTC. Both reports mark the run as a
release, and the record check compared every main figure with runs/signoff.csv.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        30 of 30 items passed, 60 s
    PASS  drc          3 of 3 items passed, 566 s
    PASS  ir           2 of 2 items passed, 649 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 47 s
    PASS  ir           2 of 2 items passed, 492 s
    PASS  drc          3 of 3 items passed, 1677 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What was not run or rests on estimates: sign-off's antenna check is not
applicable (the kit has no antenna rules), and so are its faults, frozen and
rebuilt checks (nothing is listed); the DRC deck ran on a sample of windows
(its notes give the counts); SRAM timing rests on the kit's typical-only views;
no silicon or post-layout SRAM characterisation exists. Nothing failed in runs
19 and 20. What failed on the way to them is in the record of the closure on
the 5:1 outline (runs 16 to 18) and in the first attempt above.
