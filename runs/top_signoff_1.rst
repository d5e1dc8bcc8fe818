Top sign-off 1: first whole run of the top
==========================================

The first whole sign-off of the top, on its first routed layout, failed nine
checks. Function (bench, coverage, mutants, gatesim), size, placement, macros,
grid, power, lvs, clocks, electrical, sdc, constrained and exceptions passed.

Failing items, as the report gave them:

- equiv and rtl, macros: 16 of 5,850 macro inputs differ, tile 0's
  ``scan_in[15:0]``.
- structure: 8 unread AHB inputs not listed.
- crossings: 609 crossings with no entry, among them ``hresetn`` reaching
  ``u_slave.state[2]`` and 542 wrapper registers in the functional mode.
- routing: 528 M5 shorts and 7 spacing markers against the tiles, for example
  ``clock_tile_10_out and inst:tile[7].u_tile at 407.772 125.334 um``.
- ir: VDD 15.0% and VSS 11.9% against 2.0%, fed only over 16 pin shapes on M9.
- drc: 16,518 markers of V6.S.1-2-3 in the grid's via arrays.
- slack: ``min_period/func/SS`` -0.8 ps at the 16 tile clock pins, and shift
  setup -1.76 ns from ``rst_n`` to ``u_compute_reset_seen.first_stage``.
- record: no row for the top.

Causes and fixes:

- Synthesis had folded the test-mode reset bypass into an OA222 with the logic
  behind it, which case analysis on ``test_mode`` no longer cuts, so the raw
  reset pin reached the registers. The bypass is now a kit AO22 instance, and
  the crossings are listed by scheme in the configuration. The next runs pass
  crossings.
- The tile's abstract blocked M1 to M6 23 nm beyond its outline, over its own
  north and south pins. The top now routes against a copy cut to the outline,
  and the configuration names that copy. The next runs pass routing.
- The grid was fed without the integration notes' feed points. A generator now
  writes feed points on the M9 straps at 50 um for each rail, under 16 um pads,
  and the M8 straps were widened. The next runs read VDD 1.09% and VSS 1.64%.
- The M2 to M7 via arrays got a cut pitch. The next runs pass drc.
- In shift the reset pins reach the other domain's synchroniser through the
  bypass after the tester's 2 ns, which the functional crossing bound did not
  count. Their bound now does.
- The AHB inputs that an AHB-Lite slave does not need are listed as unread.

The scan inputs of tile 0 and the tile's minimum period stay open (see
``signoff/pending``).
