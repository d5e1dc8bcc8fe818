Tile sign-off 3: SIGNOFF PASS
=============================

The third whole sign-off of the tile, at commit 3b9494e (with bench edits
that were then in progress in the working tree), ended in SIGNOFF PASS:
26 checks passed, and frozen, macros, antenna, rebuilt, levels, goals, faults
and record did not apply. It wrote the first row of ``runs/signoff.csv``.

Lines from the report::

    PASS  slack        30 of 30 items passed, 99 s
    PASS  clocks       10 of 10 items passed, 276 s
    PASS  equiv        5 of 5 items passed, 257 s
    PASS  rtl          6 of 6 items passed, 794 s
            note: not a full proof: 1156 of 9457 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 671 s
            note: static, with ideal supplies: VDD over its 66 pin shapes on M6
    figures: synth_cells=17436 cell_area_um2=3011.9 power_mw=11.677 setup_slack_ns=0.00184 hold_slack_ns=0.003291
    SIGNOFF PASS dpd_tile: 26 passed

Two notes limit what the pass shows. The rtl check proved 8,301 of 9,457
compare points and rests the rest (the cube sums of the multiply stage) on
20,000 random cycles. The IR check fed the tile over its own M6 pins as ideal
supplies, so the tile's share of the drop (1.0%) is measured from the tile's
pins, not from the chip's bumps. The setup margin of 1.8 ps and hold margin of
3.3 ps are thin: flat timing of the whole array is the check that decides the
neighbour and wrap paths.
