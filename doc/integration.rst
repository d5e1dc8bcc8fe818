Ibarra-DPD integration notes
============================

These notes are for the chip's integration team and for the owners of the
interpolator partition to the north and the DAC serializer to the south. The
function is given in *Ibarra-DPD specification* and the ports and registers in
*Ibarra-DPD interface*.

Hand-off views
--------------

``make handoff`` builds, for the tile and for the top, the views below under
``build/dpd_tile/`` and ``build/dpd_top/`` (the GDS and the tile's netlist in
``final/``, the rest in ``views/``). None of them is committed. Timing views rest on the SRAMs' typical-corner Liberty and are
estimates where an SRAM is on the path.

=============== ================================================================
View            Contents
=============== ================================================================
GDS             the final layout, kit cells kept as instances, pins labelled
LEF             the abstract, with pins, obstructions and the M6 (tile) or M9
                (top) power pins
Liberty         one file for each of SS, TT and FF, each written in a session
                with only that corner loaded, from constraints without port
                driving cells
netlist         the final Verilog netlist
SPEF            the extracted parasitics for each corner
SDC             the functional and shift constraints
=============== ================================================================

Placement in the chip
---------------------

There is one ``dpd_top`` per channel, two on the die. The block is placed in
R0 (or MX, which keeps the edges' roles but swaps north and south pin order
for the neighbours) between the interpolator above and the serializer below.
The block owns M1 to M7 inside its outline. M8 and M9 carry its grid, and the
chip's straps on M9 must land on the block's M9 straps.

Power
-----

The static IR-drop limit of 3% for each rail is shared between the levels: 1.0%
inside the tile and 2.0% in the top's grid. The top's analysis assumes that the
chip feeds each rail at points on the block's M9 straps at a pitch of 50 um, and
that each SRAM macro takes 2 mW. A chip grid with sparser feed points must be
checked again.

Clocks and resets
-----------------

``clk`` and ``hclk`` enter on the west edge and are asynchronous to each other.
The port budgets count from the mean clock arrival at the port registers, so
the chip's clock tree should deliver ``clk`` to both channels' instances with
the same latency if the two channels must be aligned. Both resets must be held
low for at least 12 ns with both clocks running. ``test_mode`` is held at 0 in
functional operation.

Multi-device sync
-----------------

The latency from the ``code_in`` pins to the ``code_out`` pins is exactly 12
``clk`` cycles for every phase and every coefficient set, independent of
resets and swaps. The first vector computed with a new set is the one sampled
12 edges after the frame strobe is sampled (see the interface's Frame strobe
and swap section).

Scan
----

``scan_in[15:0]`` on the west edge and ``scan_out[15:0]`` on the east edge are
the 16 tile chains of the ``clk`` domain, each passing all 16 tiles.
``scan_in[17]`` and ``scan_out[17]``, both on the west edge, are the chain of
the top's own ``clk`` flip-flops, and ``scan_in[16]`` and ``scan_out[16]``, also
on the west edge, the chain of the ``hclk`` domain. Chains are stitched with the
kit's scan flip-flops, which have only an inverted output, so a chain may
invert. Both clocks run at 100 MHz in shift, with ``scan_en`` high and
``test_mode`` high. The chains of the layout signed off at commit 22a6989
(run 14 of the run records) are:

================================ ========= =========== ========
Chains                           Clock     Flip-flops  Inverts
================================ ========= =========== ========
0, 1, 3, 4, 6, 8, 9, 11, 12, 14  ``clk``   3,040       no
2, 5, 7, 10, 13, 15              ``clk``   3,056       no
16                               ``hclk``  193         yes
17                               ``clk``   2,386       no
================================ ========= =========== ========

A full load of the longest chain takes 3,056 shift cycles (30.6 us).

Pin order
---------

The interpolator and serializer owners match the ``code_in`` and ``code_out``
pins bit by bit. Phase p occupies bits 14p + 13 to 14p, in phase order from
west to east, and every bit of phase p lies over (``code_in``, north edge) or
under (``code_out``, south edge) tile p's own pins. The x position of every
bit is listed in ``doc/pin_order.csv``, which ``scripts/pin_order.py`` writes
from the top's final layout (make pin-order).
