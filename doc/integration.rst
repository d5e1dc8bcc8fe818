Ibarra-DPD integration notes
============================

``dpd_top`` is the predistortion partition of one DAC channel. It is a hardened
block of 737.424 x 148.5 um (*Ibarra-DPD specification*, Floorplan) that holds 16 ``dpd_tile`` instances in a row, with
the control logic and four SRAMs at its west end. The chip holds two of them, one
for each channel, between the interpolator partition to the north and the DAC
serializer to the south. These notes are for the chip's integration team and for
the owners of those two partitions. The function is given in *Ibarra-DPD
specification* and the ports and registers in *Ibarra-DPD interface*.

From release 3.0 the partition is also built as ``dpd_top_c512``, which
captures 512 cycles in six SRAMs and is 778.032 x 148.5 um. A chip uses either
product with the tiles and the east edge in the same place, so the
derivative's origin lies 40.608 um further west. From release 3.1 it is also
built as ``dpd_top_s7``, the base's function on a lower, longer strip of about
7:1 for a second chip, 876.528 x 124.74 um. The notes below give the base's
figures. Changes in release 3.1 and Changes in release 3.0 give what differs
for the other two products, and their figures are in the run records of those
releases.

Changes in release 3.1
----------------------

Release 3.1 adds ``dpd_top_s7`` and its tile level ``dpd_tile_s7``.
``dpd_top`` is release 2.3's block, ``dpd_top_c512`` release 3.0's and
``dpd_tile`` release 2.1's, each equal to its release in netlist, layout and
abstract (hand-off check). ``dpd_top_s7`` has the base's RTL, synthesized
netlists, ports, pin order, clocks, modes, registers and function, ID
included, so firmware can't tell it from the base. Its layout is its own.

The second chip's interpolator, serializer and integration owners must match
the following:

=============================== ===============================================================
Item                            ``dpd_top_s7``
=============================== ===============================================================
outline                         876.528 x 124.74 um (109,338 um2, 7.03:1); origin at the south
                                west corner, placed in R0
tiles                           16 copies of ``dpd_tile_s7`` (45.36 x 108.0 um) at
                                x = 88.56 + 49.248p um, y = 8.64 um, phase p from west to east
``code_in``, ``code_out`` pins  the base's order, layer (M5) and edges, each bit over or under
                                its own tile's pin at the 49.248 um pitch; the places are in
                                ``doc/pin_order_s7.csv``, which the hand-off check compares with
                                the hand-off's ``dpd_top_s7_pin_order.csv``
west and east pins              the base's order and layers, spread evenly over the lower edge,
                                so at other heights than the base's
SRAMs                           the base's four, the ADC capture in a column of its own at the
                                west edge
M9 feed points                  VDD on 17 straps at x = 35.076 + 50.08n um, bumps at y = 12.37,
                                62.37 and 112.37 um; VSS on 18 straps at x = 10.036 + 50.08n um,
                                bumps at y = 37.37 and 87.37 um (``signoff/dpd_top_s7.power.toml``)
=============================== ===============================================================

The hand-off files of the 7:1 levels are named ``dpd_tile_s7.*`` and
``dpd_top_s7.*``, and the cells in them keep the modules' names ``dpd_tile``
and ``dpd_top``, since their netlists are the base's. The two products' views
must therefore never be read into one library. The 7:1 top's clock
insertion, the reference registers of its hand-off constraints and its scan
chains' lengths are its own (see Clocks and Scan, and the run record of
release 3.1).

Changes in release 3.0
----------------------

Release 3.0 ships both products from one tree. ``dpd_top`` is release 2.3's
block: its netlist, layout and abstract are equal to release 2.3's (hand-off
check), and its function is unchanged.

``dpd_top_c512`` differs from ``dpd_top`` in these points:

=============================== ===============================================================
Item                            ``dpd_top_c512``
=============================== ===============================================================
outline                         778.032 x 148.5 um (115,538 um2, 5.24:1), the base's strip
                                grown by 40.608 um at the west end
tiles                           the same 16 tiles of release 2.1, each 40.608 um east of its
                                place in ``dpd_top``
``code_in``, ``code_out`` pins  the base's order, layer and y, each at the base's offset from
                                its tile, so 40.608 um east of its place in ``dpd_top``
west and east pins              the base's order, layer and y
SRAMs                           six: a second code capture and ADC capture in a column of
                                their own at the west edge
registers                       CAPTURE_DEPTH, capture words 256 to 511, ID bit 15 set
                                (*Ibarra-DPD interface*, Long capture)
power                           the base's budget plus 2 mW for each added SRAM (210.9 mW)
=============================== ===============================================================

The clocks, resets, port budgets, modes and ports are those of ``dpd_top``,
and so are the number, order and clocks of the scan chains. Chains 16 and 17
hold the top's own flops, more of them in ``dpd_top_c512``, so their lengths,
and whether chain 17 inverts, come from the derivative's own scan check and
not from the table in Scan. Its M9 straps keep the base's pitch of 50.08 um
from its own origin, so the chip's straps must be placed for the product it
uses. Firmware written for ``dpd_top`` runs on ``dpd_top_c512`` unchanged,
since the depth resets to 256, unless it compares the whole of ID with the
base's value, takes ID bits 15:8 as the version (they read 0x83), or expects
ERROR at the new addresses. The hand-off set
holds both products, and the hand-off check holds the derivative's pins to
the base's as in the table.

Changes in release 2.3
----------------------

Release 2.3 is a base-layer revision of the top. It takes release 2.2's strobe
rule into the RTL, so firmware sees release 2.2's function and ID reads
version 0x03, and it differs from 2.2 only in what the ports show in scan and
reset (*Ibarra-DPD interface*, Scan and memories).

For integration:

- The tile is release 2.1's: its GDS, LEF and netlist are equal byte for byte
  (hand-off check).
- The top's outline, pins, their layers and positions, and the pin order are
  release 1.2's (hand-off check).
- Everything inside the top is new: netlist, timing views, parasitics, GDS,
  the order of chains 16 and 17, and the spare cells, which are all unused and
  placed again. Figures below that name run 30 are release 2.1's.
- Every ``scan_out`` bit is known before the first shift edge after reset
  and at the first eight shift edges of its chain's clock, given known inputs
  from the start of the reset (*Ibarra-DPD interface*, Scan and memories).
  A pattern set needs no mask on those bits, and keeps its masks on the rest
  of the first unload.
- While the top holds the tiles' reset (until ``clk`` edge r + 34 after
  ``rst_n`` rises, see Resets, and tile p sees it p + 1 cycles later), the
  tiles' capture feedthrough and the top's deskew are clocked.

Changes in release 2.2
----------------------

Release 2.2 changes one rule of the swap control. While a capture runs, every
frame strobe is dropped and counted in DROP_COUNT, so that every vector of the
capture's code window is computed with one coefficient set, and so is the
vector behind every ADC word when D matches the loop (*Ibarra-DPD interface*,
Frame strobe and swap). ID reads version 0x03. Nothing else of the register
map changes, and releases 2.0 and 2.1 read 0x02.

For firmware:

- A LOAD followed by a CAPTURE no longer swaps sets inside the capture. The
  loaded set stays on standby through the capture, and the swap waits for the
  first strobe accepted after it. SWAP_COUNT then rises by one and DROP_COUNT
  by the strobes that fell in the capture.
- A strobe accepted before the capture enable rises still takes effect before
  the code window, so a set that was swapped just before the CAPTURE reached
  the ``clk`` side is the one that the whole capture sees.
- Captures that follow one another hold off a swap for as long as no strobe
  lands in a gap between them. A gap runs from the edge at which one capture's
  enable falls (e + 289 + D, whose strobe is accepted) to the edge before the
  next capture's enable rises. With each CAPTURE written at the completion
  interrupt the gap was 18 ``clk`` edges in the capture series bench, and 24
  with a STATUS poll, at an ``hclk`` of 250 MHz.
- The drop window is shorter than CAPTURE_BUSY at both ends. It starts when
  the command reaches the ``clk`` side, a few cycles after the CAPTURE write,
  and ends at the edge after the last ADC word, before the completion has
  crossed back and cleared CAPTURE_BUSY. CAPTURE_BUSY = 1 therefore does not
  mean that a strobe is dropped.

For integration nothing changes: the change is made in the top's metal layers
on release 2.1's layout, and the tile, the outline, the pins and their order,
the clock tree and the power grid are release 2.1's. The top's netlist, views,
parasitics and GDS are new (see Hand-off views).

Changes in release 2.0
----------------------

Release 2.0 is the 1.2 GHz speed grade of release 1.2. ``clk`` runs at up to
1.2 GHz (833.3 ps), and both levels are built again from their sources, with
the capture delay of release 1.2 in the RTL.

For integration:

- The outline, the pins, their layers and positions, and the pin order are
  release 1.2's. The hand-off check compares the size and every pin of both
  LEFs, and the pin order file, with release 1.2's and finds them equal
  (run 30).
- The port budgets in picoseconds are release 1.2's (see Figures to match):
  they are the neighbours' delays and do not scale with the period.
- The latency stays 12 ``clk`` cycles, and the register interface, with ID
  version 0x02, is release 1.2's.
- Everything inside the block is new: netlists, timing views at the new
  clock, parasitics, the tree's insertion delay, the scan chains' lengths and
  the reference registers of the hand-off SDC (see Clocks and Scan).

For firmware nothing changes beyond the clock. Loop latencies in cycles, and
so the capture delay D, stay as they were for the same loop in cycles.

Hand-off views
--------------

A release is handed off as the files that ``make handoff`` collects from the
final layouts of both tile levels and the three tops into
``build/handoff/dpd_tile/``, ``dpd_tile_s7/``, ``dpd_top/``, ``dpd_top_c512/``
and ``dpd_top_s7/``. ``build/handoff/manifest.txt`` lists every file with
its SHA-256 sum, together with the commit at which the set was collected and
whether the working tree differed from that commit. Running
``sha256sum -c manifest.txt`` in ``build/handoff/`` checks a copy of the set.
None of the files is committed. ``make handoff`` is run after ``make signoff``
has built every level, and with the layouts current it only copies the files
and writes the constraints of the two modes. The three tops take their
constraints from ``constraints/dpd_top_func.sdc`` and
``constraints/dpd_top_shift.sdc``, and both tile levels from the tile's, the
7:1 level with its own ``wrap_out`` budget. A tile level's files are needed
wherever its top's netlist, GDS or timing is read with its hierarchy: the
7:1 top with ``dpd_tile_s7``, the other two with ``dpd_tile``. The files of
the 7:1 levels carry the level's name, and the cells in them the modules'
names, ``dpd_tile`` and ``dpd_top``.

In the table, NAME stands for any level and TOP for any top.

====================================== ==========================================================
File                                   Contents
====================================== ==========================================================
``NAME.gds``                           final layout, with the kit's cells (and, in the top, the
                                       tile) kept as instances and the pins labelled; the kit's
                                       SRAMs have no layout and stay empty cells
``NAME.lef``                           abstract with the outline, the signal pins, the power pins
                                       (M6 in the tile, M8 and M9 in the top) and every used
                                       layer obstructed over the outline and no further; the
                                       tile's file is the copy that the top's layout reads
``NAME.v``                             final netlist, without taps, fill and decap
``NAME_SS.lib``, ``_TT``, ``_FF``      timing model of one corner, each written in a session with
                                       only that corner loaded, from the functional constraints
                                       without driving cells
``NAME_SS.spef``, ``_TT``, ``_FF``     parasitics of the final layout; the kit has one set of
                                       extraction rules, and the three files give every net the
                                       same total capacitance
``NAME_func.sdc``, ``NAME_shift.sdc``  the constraints of each mode, written from the final layout
                                       and its SS parasitics, with the port budgets referred to
                                       one register (see Clocks)
``TOP_pin_order.csv``                  place and layer of every ``code_in`` and ``code_out`` bit
                                       (see Pin order)
``TOP_tiles.csv``                      origin and orientation of each tile instance, which the
                                       LEF does not carry
====================================== ==========================================================

Sign-off and the project's own checks read these files where the flows write
them, in ``build/dpd_tile/`` and ``build/dpd_top/``, and the hand-off files
are byte copies of them. Each run reads the following.

============================= =====================================================================
Run                           Files read
============================= =====================================================================
tile sign-off                 the tile's final DEF and GDS (``dpd_tile.gds``), its synthesized
                              netlist, and ``constraints/dpd_tile_func.sdc`` and
                              ``constraints/dpd_tile_shift.sdc``; it writes its own netlist from
                              the DEF and extracts its own SPEF at each corner
top sign-off                  the top's final DEF and GDS (``dpd_top.gds``), its synthesized
                              netlist, ``constraints/dpd_top_func.sdc`` and
                              ``constraints/dpd_top_shift.sdc``, the feed points in
                              ``signoff/dpd_top.power.toml``, and for the tile ``dpd_tile.lef``,
                              ``dpd_tile.gds`` and the three ``dpd_tile`` Liberty files; it also
                              writes its own netlist and SPEF
flat timing check             ``dpd_tile.v``, ``dpd_top.v``, the SS and FF SPEF of both levels and
                              the top's two constraint files
scan check                    ``dpd_tile.v`` and ``dpd_top.v``
channel and budget checks     the final DEFs, the tile's abstract before its obstructions are cut
                              back, and the tile's synthesized netlist
hand-off check                ``dpd_tile.lef`` and ``dpd_top.lef`` of the hand-off set, and the
                              top's final DEF for the pin order
============================= =====================================================================

No run reads the three ``dpd_top`` Liberty files, the TT SPEF of either level
or any of the four SDC files, since both sign-off runs take their constraints
from ``constraints/``, and the hand-off check reads only the LEFs' size and
pins. These files are written by the same steps as the files that are read,
but they are not checked themselves. The top's
sign-off times the top with the tile's Liberty as given and does not compare
that Liberty with the tile's layout. Paths inside the tiles are timed in the
array only by the flat timing check.

The kit's SRAMs have a typical-corner Liberty only, which the top's flow uses at
all three corners, with a derate of 10% from the constraints. Every arc of
``dpd_top_SS.lib``, ``dpd_top_TT.lib`` and ``dpd_top_FF.lib`` that passes
through an SRAM is therefore an estimate, as is every timing figure of the top's
sign-off on such a path. The tile contains no SRAM.

Placement in the chip
---------------------

Each ``dpd_top`` must be placed in R0, with its north edge toward the
interpolator and its south edge toward the serializer. No other orientation
keeps the edges' roles.

=========== =====================================================================
Orientation Result
=========== =====================================================================
R0          ``code_in`` on the north edge, ``code_out`` on the south edge, the top
            region at the west end and phases 0 to 15 from west to east
MX          mirrored about the x axis, so ``code_in`` lies on the south edge,
            against the serializer, and ``code_out`` on the north edge, against
            the interpolator
MY          mirrored about the y axis, so the top region lies at the east end and
            the phases run from east to west
R180        both of the above
=========== =====================================================================

Inside the block the tiles are placed in R0 as well. The tiles route on M1 to
M6 and the top on M1 to M7. M8 and M9 carry the block's power grid. The abstract
obstructs M1 to M9 over the whole outline, and the chip routes no signal over the
block. The chip's M9 power straps must land on the block's M9 straps.

Power
-----

The static IR-drop limit of 3% for each rail is shared between the levels: 1.0%
inside the tile and 2.0% in the top's grid. In the final layout the block's M9
straps are vertical, 3.2 um wide, and run the full height of the block. The two
rails alternate at a pitch of 50.08 um, with 14 VDD straps and 15 VSS straps.

The top's sign-off takes its drop from feed points on these straps, which
``scripts/power_sources.py`` writes into ``signoff/dpd_top.power.toml`` from the
top's final layout (``make top-power``). A bump is placed every 50 um along each
strap, and the VSS bumps lie 25 um along from the VDD bumps, which puts the bumps
of the two rails in a checkerboard. Each bump stands for a pad over 16 um of
strap and feeds it at five points 4 um apart. Written from the same layout, the
file holds these points:

==== =========================== ================================ ======
Rail Straps (x of centre line)   Bumps on each strap (y)          Points
==== =========================== ================================ ======
VDD  14, at 35.076 + 50.08n um   3, at 24.25, 74.25 and 124.25 um 210
VSS  15, at 10.036 + 50.08n um   2, at 49.25 and 99.25 um         150
==== =========================== ================================ ======

The analysis takes the workload's power at TT at 1.2 GHz: 11.56 mW a tile and
196.8 mW for the block (release 1.2: 10.82 and 184.71 mW at 1.125 GHz), in
which each SRAM counts with its Liberty power plus the specification's 2 mW. The SRAMs' clock pins are gated, so the SRAMs draw much
less in cycles that do not use them (*Ibarra-DPD specification*, Memories), and
their share is an estimate on their typical-only Liberty. A chip grid whose
feed points are sparser than these must be checked again.

With these points the top's grid drops 0.69% on VDD and 0.82% on VSS, the
worst of both beside the top's clock leaf buffer at (51.6, 25.1) um, and the
tile's own grid 0.40% (the sign-off runs' ir checks, run 30 of the run
records).

Clocks
------

``clk`` (1.2 GHz) and ``hclk`` (250 MHz) enter on the west edge and are
asynchronous to each other. A balanced tree in the north margin drives the
``clk`` pins of all 16 tiles and the top's own registers.

The port budgets count from the mean arrival of the port's clock at the block's
registers, not from the clock pin, and the insertion delay does not enter them.
The hand-off SDC states each budget against the clock pin of the register whose
arrival lies nearest that mean (``-reference_pin``). For the SDC files that
``make handoff`` writes from the release's layouts these are:

=============== ===== ======== ============================================================================
Level           Clock Mode     Reference register clock pin
=============== ===== ======== ============================================================================
``dpd_tile``    clk   both     ``u_multiply.linear_sum_q[7]$_DFF_P_/CLK``
``dpd_tile_s7`` clk   both     ``u_multiply.term[9].operand_part[0].coefficient_part[0].product_q[18]$_DFF_P_/CLK``
``dpd_top``     clk   func     ``u_capture_engine.slot[1].delayed.stage[13][4]$_DFF_P_/CLK``
``dpd_top``     clk   shift    ``u_capture_engine.slot[0].delayed.stage[4][12]$_DFF_P_/CLK``
``dpd_top``     hclk  both     ``u_read_client.result[8]$_DFFE_PP_/CLK``
``dpd_top_s7``  clk   func     ``u_capture_engine.slot[7].delayed.stage[0][13]$_DFF_P_/CLK``
``dpd_top_s7``  clk   shift    ``u_capture_engine.slot[6].delayed.stage[0][3]$_DFF_P_/CLK``
``dpd_top_s7``  hclk  both     ``bank[1].u_bank.write_data_q[31]$_SDFFE_PP0P_/CLK``
=============== ===== ======== ============================================================================

The registers come from release 3.1's hand-off set (run 48); the long
capture's are in its own SDC files. The chip's tree must deliver ``clk`` to
both channels' instances with the same latency if the channels are to be
aligned (see Multi-device sync).

The insertion delay of ``clk`` from the block's pin to the tiles' registers is
411.9 to 438.7 ps at SS and 284.3 to 310.1 ps at FF, and the tiles' port
registers arrive at a mean of 426.6 ps at SS and 297.0 ps at FF (flat timing
check, run 48). In ``dpd_top_s7`` they are 430.6 to 456.2 ps at SS and 302.6
to 324.1 ps at FF, with the port registers' mean at 443.9 ps at SS and
313.4 ps at FF, which the second chip's tree must take in place of the
base's.

The SRAMs' clock pins are driven by clock gates beside them, which open only in
cycles that read or write the SRAM. By the tree stage's estimate in run 30,
the ``clk`` SRAMs are clocked 41 to 50 ps ahead of the top's ``clk``
registers and the banks' write ports 29 ps ahead of the ``hclk`` registers.

Resets
------

Both resets are active low and are synchronised in the block, assertion and
release alike. Each takes effect two or three edges of its clock after the pin
changes. Each must be held low for at least 12 ns (three ``hclk`` periods)
with both clocks running. ``test_mode`` must be held at 0 in functional
operation. In test it bypasses the synchronisers, so that the tester drives each
domain's reset from its pin.

=========================== ==========================================================
After the pin rises         Ready
=========================== ==========================================================
``rst_n``                   the ``clk`` side after 3 ``clk`` cycles, the tiles at ``clk``
                            edge r + 34, where r is the first edge that samples ``rst_n``
                            high (one edge later when the synchroniser resolves late), and
                            COMPUTE_READY two or three ``hclk`` edges after that
``hresetn``                 the AHB slave after 3 ``hclk`` cycles
=========================== ==========================================================

Multi-device sync
-----------------

The latency from the ``code_in`` pins to the ``code_out`` pins is exactly 12
``clk`` cycles for every phase and every coefficient set, and resets and swaps do
not change it. An accepted frame strobe sampled at edge f makes the vector
sampled at edge f + 12 the first one computed with the new set (*Ibarra-DPD
interface*, Frame strobe and swap).

Two channels therefore change sets on the same vector when both instances sample
the strobe high at the same ``clk`` edge and both accept it. This needs ``clk``
at both instances with equal latency and ``frame_strobe`` within its budget at
both. A channel drops a strobe that falls within 15 edges of its previous
accepted strobe, during a load or during a capture, and ignores one while its
compute side is in reset. Captures of the two channels should also end well
before that strobe. The edge at which a capture's enable rises varies by a
synchroniser cycle against the CAPTURE write, so firmware can't place a
capture against a strobe to the edge. The loads of both channels must therefore be done before the strobe that
is meant to swap them. SWAP_COUNT and DROP_COUNT of each channel show whether
both took the same strobes.

Scan
----

``scan_in[15:0]`` on the west edge and ``scan_out[15:0]`` on the east edge are
the 16 tile chains of the ``clk`` domain, each passing through all 16 tiles.
``scan_in[17]`` and ``scan_out[17]`` are the chain of the top's own ``clk``
flip-flops, and ``scan_in[16]`` and ``scan_out[16]`` the chain of the ``hclk``
domain, all four on the west edge. In shift, both clocks run at 100 MHz with
``scan_en`` and ``test_mode`` high. The kit's scan flip-flops have only an
inverted output, so a chain may invert.

The chains as stitched come from the scan check on the release's final
layouts (run 30). It traced every chain in the final netlists and flushed 64 bits
through each in the simulator.

================================ ========= =========== =============== ========
Chains                           Clock     Flip-flops  In each tile    Inverts
================================ ========= =========== =============== ========
1, 2, 4, 5, 7, 8, 10, 11, 13,    ``clk``   2,880       180, not        no
14, 15                                                 inverting
0, 3, 6, 9, 12                   ``clk``   2,864       179, inverting  no
16                               ``hclk``  203                         yes
17                               ``clk``   2,403                       yes
================================ ========= =========== =============== ========

The five tile chains that invert in a tile pass through 16 tiles and do not
invert at the block's ports. All 48,606 functional scan flip-flops are on a
chain. The four reset synchroniser flip-flops have no scan. The 496 spare
flip-flops (30 in each tile and 16 in the top, *Ibarra-DPD specification*,
Spare cells) are scan flip-flops on no chain, with their clock, data, scan
input and scan enable tied low, so a pattern generator must treat them as
unused cells. A full load of the longest chain takes 2,880 shift cycles
(28.8 us).

The SRAMs are idle while ``scan_en`` is high and at every edge at which their
port's reset is asserted (*Ibarra-DPD interface*, Scan and memories). Their
contents after a scan test are as follows:

- A test that only shifts (a chain flush) leaves the coefficient banks and
  capture SRAMs unchanged, provided ``rst_n`` and ``hresetn`` are held low
  from before ``scan_en`` falls at the end of the last shift until the block
  leaves test. The tiles come out of that reset with the unity set, and
  firmware can load their sets from the banks again without writing the
  banks.
- A test with capture cycles, in which the resets are high, may write any
  word of any SRAM. The banks must then be written again before the next
  LOAD, and the capture SRAMs hold no capture until the next one completes.
- No shift ever writes an SRAM, so no scan pattern needs the SRAMs' inputs
  masked, and the SRAMs' clock pins draw no power in shift.

Figures to match
----------------

The interpolator and serializer owners match the ``code_in`` and ``code_out``
budgets and the pin order below. The chip's integration team matches the other
budgets. All hold in functional operation and are restated from *Ibarra-DPD
interface*, Timing at the ports, which governs.

==================================== =================================== =====================
Ports                                Budget at the block's pin           Counted from
==================================== =================================== =====================
``code_in``                          input delay 0 to 355 ps             mean ``clk`` arrival
``code_out``                         output delay 0 to 310 ps            mean ``clk`` arrival
``obs_data``, ``obs_valid``,         input delay 0 to 445 ps             mean ``clk`` arrival
``frame_strobe``
``ahb_*`` inputs                     input delay 0 to 2.0 ns             mean ``hclk`` arrival
``ahb_*`` outputs, ``irq``           output delay 0 to 2.0 ns            mean ``hclk`` arrival
``scan_in`` 15 to 0 and 17           input delay 0 to 445 ps             mean ``clk`` arrival
``scan_out`` 15 to 0 and 17          output delay 0 to 310 ps            mean ``clk`` arrival
``scan_in[16]``, ``scan_out[16]``    input or output delay 0 to 2.0 ns   mean ``hclk`` arrival
==================================== =================================== =====================

In scan shift every input and output port has a delay of 0 to 2.0 ns from the
mean arrival of its chain's clock.

Pin order
---------

Phase p occupies bits 14p + 13 to 14p of ``code_in`` and ``code_out``, and the
phases lie in order from west to east. Within a phase, bit 14p + 13 lies
furthest west. The pins are on M5, ``code_in`` on the north edge and
``code_out`` on the south edge, and every bit of phase p lies exactly over
(``code_in``) or under (``code_out``) the matching pin of tile p.

The x and y position of every bit is listed in ``doc/pin_order.csv``, which
``scripts/pin_order.py`` writes from the top's final layout
(``make pin-order``). Written again from release 1.1's final layout, the file
is the same as release 1.0's. Written from the final layouts of releases 1.2
and 2.0, it differs only in its first line, which names the layout it was
written from, and the hand-off check compares every other line with release
1.2's file (run 30).
