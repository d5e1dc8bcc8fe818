Trial synthesis of the tile and the choice of K
===============================================

The tile was synthesized at the slow corner with the project's synthesis script
and the tile's functional constraints, once for each number of nonlinear terms,
from the same RTL with only the default of ``NUM_NONLINEAR`` changed. Slack is
the synthesis estimate with ideal clocks, before any repair in the layout.

=== ======= ================ ============ ===================
K   Cells   Cell area (um2)  Flip-flops   Worst slack (ps)
=== ======= ================ ============ ===================
6   9,220   1,383.6          1,909        -85
9   14,298  2,130.4          2,607        -134
11  17,476  2,602.0          3,046        -88
=== ======= ================ ============ ===================

The specification asks for the K within 6 to 11 that comes nearest 26,000
cells a tile. K = 11 does, so it is the tile's default. Even at K = 11 the tile
is 33% below the estimate of 26,000 cells. The function is neither padded nor
cut to close the gap: the estimate assumed about 0.14 um2 a cell and wider
arithmetic than the kernel needs, and the tile's outline is sized from the
synthesized area instead (see the specification's Floorplan section).

The earlier outline of 42.336 x 146.88 um would leave the K = 11 tile at about
42% utilisation, so the height is derived from the area at 58%.
