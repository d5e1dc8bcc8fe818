Capture strobe rule, release 2.2
================================

Release 2.2 drops every frame strobe while a capture runs and reads version
0x03 in ID (*Ibarra-DPD interface*, Frame strobe and swap). It is made in the
metal layers of release 2.1's routed top, with two of its spare cells
(*Ibarra-DPD specification*, Metal-only change of release 2.2). The tile and
every cell of the top, fill and taps included, are release 2.1's. This record
covers the development runs on a copy of run 33's build, the ``make signoff``
run 37 with ``--record`` and the release runs 38.

The change, gate by gate
------------------------

``scripts/spare_eco.py`` read release 2.1's routed DEF and found each object by
query (stage log ``plan.log``):

=========================== ===================================================================
Query                       Object found
=========================== ===================================================================
accept of swap control      ``_09158_``, driven by the AND4 ``_13162_``, the only net whose fan-in
                            is the strobe and tile reset registers, the window and the loader's
                            state, that reaches ``u_swap_control.swap_strobe``, at the head of
                            its inverter chain; loads ``_13163_/A`` (INVx1) and ``_13167_/A``
                            (AND2 into the swap strobe's D)
complement of accept        ``_09159_``, the output of that inverter, with seven loads: the
                            window's next state, the count enables and the drop count
capture enable, inverted    ``_02583_``, the QN of ``u_capture_engine.capture_enable``
ID read                     ``net1437``, the input of the AO21 behind ``ahb_hrdata[9]`` whose
                            fan-in is ``u_slave.data_index[2:0]`` and ``data_register_read``
bit 8 of the read-back mux  ``net689``, the output of the AND2 ``_12202_`` before the port buffer
                            ``output689``
=========================== ===================================================================

and made these edits, which ``flow/strobe_eco/edit.tcl`` applied after
checking each listed net's driver and loads:

============================ ============================================================================
Spare cell                   Connections
============================ ============================================================================
``spare_08_nand2``           A from ``spare_08_high`` to ``_09158_`` (accept), B from ``spare_08_high``
(NAND2x1, 5.1 um from the    to ``_02583_`` (NOT capture_enable), Y onto ``_09159_``, which
cells it joins)              ``_13163_/Y`` leaves. ``_13163_/A`` moves from ``_09158_`` to ``_09159_``
                             and its Y drives the new net ``eco_swap_accept``, onto which
                             ``_13167_/A`` moves from ``_09158_``.
``spare_10_ao22``            A1 from ``spare_10_high`` to the new net ``eco_read_bit8``, onto which
(AO22x1, 5.8 um)             ``_12202_/Y`` moves from ``net689``; B1 from ``spare_10_high`` to
                             ``net1437``; Y onto ``net689``; A2 and B2 stay on ``spare_10_high``.
============================ ============================================================================

So the complement of accept becomes NAND(accept, NOT capture_enable), every
load that wanted accept now takes its inverse through ``_13163_``, and bit 8
of the read data becomes its old mux output OR the ID read. No buffer was
needed: the stage's timing through the nine changed nets shows more than
220 ps of setup slack at SS and at least 33 ps of hold slack on every path
(stage log ``edit.log``).

The nine nets that change are ``_09158_``, ``_09159_``, ``_02583_``,
``eco_swap_accept``, ``eco_read_bit8``, ``net1437``, ``net689`` and the tie
nets ``spare_08_high`` and ``spare_10_high``. The goal of at most 18 rerouted
nets was set from that list, twice over for the router's rewiring of nets
beside them, before any sign-off run measured the figure.

Attempts that failed
--------------------

The first edit stage ran the router with its top layer at M5, to keep the
change below M6. The router then took every one of 1,374 nets with a wire
above M5 as unrouted and started routing them again, with 12,760 markers in
its first pass; the run was stopped. The stage now gives only the changed
nets' guides M2 to M5 and keeps the flow's range M2 to M7 for the router,
which routed the nine nets with no marker in about two seconds. One of them,
``_02583_``, went up to M6.

The first whole sign-off of ``dpd_top_eco`` (run 35, on a copy of run 33's
build, before the tests existed) failed the bench and everything that rests
on it, since the locked bench still expects ID version 0x02
(``read of 0x0000 returned 0x4450030b, 0x4450020b expected``), and the frozen
check, with ``layers`` naming M1 to M6:

::

    FAIL  frozen       5 of 16 items passed
            fail layer/M1: 8 changes: _02583_ (VIA12 new at 57.699 81.117), ...
            fail layer/M6: 1 changes: _02583_ (VIA56 new at 58.908 62.608)

The sign-off command reads ``layers`` as the layers whose wires, vias and fill
must stay as they were. The table now lists every layer above the change's own
(V6 to M9, the pad layer, and V0), and the frozen check passed (run 35a): 0
cells added, removed, moved or resized, 9 nets rerouted. The same run's
equiv and rtl checks passed on the changed netlist, against the resynthesis
of the patched RTL and against the patched RTL itself.

``make signoff`` from a clean clone of 346ecd4 (run 36, without
``--record``) signed off the tile (28 checks) and release 2.1's top (30
checks), both rebuilt from their sources, and the top came out byte for byte
as run 33's (final DEF and netlist). The ECO's sign-off failed its design,
bench, size, equiv and rtl checks and those that rest on them, because
``make eco-all`` made neither the patched copy nor its synthesis, which the
development build had from a manual run; c347aaa adds both. Its layout checks
(frozen, DRC, LVS, routing, slack, grid, clocks and the rest) passed, and so
did the hand-off check, with the rebuilt tile's GDS (dates zeroed), LEF and
netlist equal to release 2.1's.

Tests
-----

The bench tests are a patch to the locked testbench (``eco/tb.patch``),
written from the interface text, and drive and read only the top's ports. The
bench starts each capture at a fixed phase of ``hclk`` against ``clk``, where
edge e falls 10 ``clk`` edges after the aligned ``hclk`` edge, measures e as
n0 - 16 from code word 0 in a first capture, and checks after every capture
that e did not move.

=================== =========================================================================== ==============
Test                What it checks                                                              Length
=================== =========================================================================== ==============
``strobe_edges``    at D = 0, 3 and 255, one capture for each offset from -2 to +2: a strobe at  the three run
                    e + offset and one at e + 289 + D + offset, with DROP_COUNT and SWAP_COUNT   as
                    read after each (e - 1 and e + 289 + D accepted, e and e + 288 + D dropped)  ``capture_strobes``,
``strobe_capture``  a completed load of set 2 with set 1 active, then a capture at D = 3 with   23,570 ``clk``
                    six strobes from e + 4 to e + 288 + D, each dropped and counted; all 256     edges, 7.4 s
                    vectors of the code window against the model under set 1; after the
                    capture a strobe swaps (vectors from f + 12 under set 2), one 5 edges later
                    is dropped by its window and one 16 later accepted
``strobe_cases``    a strobe accepted at e - 3 (the new set covers the whole window) and at
                    e - 8 (its window drops e - 1, and e + 7 is dropped by two rules and
                    counted once); a load from before a capture into it and one from inside it
                    to after it; ``rst_n`` in a capture at D = 200 (strobes in reset and in the
                    tile reset hold ignored, the counts cleared, the next strobe accepted) and
                    ``hresetn`` in a capture (counts kept, the next strobe accepted)
=================== =========================================================================== ==============

ID's expected version is 0x03 in the four places where the bench reads it.
Sign-off takes at most twelve bench runs (a thirteenth failed its design
check with ``13 runs (at most 12)``), so the three tests share the run
``capture_strobes`` and ``delay_register`` and ``delay_write`` share
``delay_register_write``; each can still be run alone by name.

On release 2.1's RTL (``make eco-sources ECO_PATCHES=eco/tb.patch``) the
bench failed all twelve runs, each first on ID
(``read of 0x0000 returned 0x4450020b, 0x4450030b expected``). Run alone, the
three strobe tests failed at every boundary, for instance:

::

    strobe at e + 289 + D - 2, D = 0: DROP_COUNT 0 to 0 and SWAP_COUNT 1 to 2, steps of 1 and 0 expected
    strobe at e + 0, D = 0: DROP_COUNT 0 to 0 and SWAP_COUNT 4 to 5, steps of 1 and 0 expected
    vector sampled at edge 2482, phase 0: expected -3634 (set 1), seen -5554
    strobes at e - 3, e - 2, e, e + 12 and e + 13: DROP_COUNT 0 to 3 and SWAP_COUNT 0 to 2, steps of 4 and 1 expected

The sign-off command's mutant draw took no mutant of the new terms (its two
mutants of ``dpd_swap_control`` were killed by the ``ahb`` run), so
``make strobe-mutants`` applies five hand-written ones to a copy of the patched
RTL and runs ``capture_strobes`` in the simulator; it caught all five:

::

    PASS strobe mutant capture_term_dropped: caught (1 s), BENCH FAIL capture_strobes: strobe at e + 289 + D - 2, D = 0: ...
    PASS strobe mutant capture_term_inverted: caught (1 s), BENCH FAIL capture_strobes: strobe at e - 2, D = 0: ...
    PASS strobe mutant capture_term_on_code_writes: caught (1 s), BENCH FAIL capture_strobes: strobe at e + 289 + D - 1, D = 0: ...
    PASS strobe mutant capture_drops_not_counted: caught (1 s), BENCH FAIL capture_strobes: strobe at e + 289 + D - 2, D = 0: ...
    PASS strobe mutant id_version_0x02: caught (1 s), BENCH FAIL capture_strobes: read of 0x0000 returned 0x4450020b, ...
    PASS strobe mutants: 5 of 5 caught

Sign-off, run 37
----------------

``SIGNOFF_FLAGS=--record make signoff`` from a clean clone of 3490ac9 rebuilt
the tile and release 2.1's top from their sources and made the change on that
top. ``git diff --stat 9f998f3`` on the base's build inputs (``rtl``, ``tb``,
``constraints``, the flow's scripts and settings of both levels, the synthesis
script, the design files and the two levels' sign-off configurations and
limits) prints nothing.

::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dpd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       14 of 14 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  rtl          6 of 6 items passed, 173 s
    PASS  bench        16 of 16 items passed, 472 s
    PASS  mutants      2 of 2 items passed, 1169 s

The frozen check compares the final layout with release 2.1's routed top
(``build/dpd_top/final/dpd_top.def``) and keeps its base layers, clock tree,
pins, pin order and outline, and the layers V0, V6 to V9 and the pad layer:
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 9. The hand-off check compared the rebuilt tile with release
2.1's hand-off set:

::

    PASS digest dpd_tile.gds: 222972b457572165 as in flow/reference/dpd_tile_2_1.sha256
    PASS digest dpd_tile.lef: 51d0520a977b9117 as in flow/reference/dpd_tile_2_1.sha256
    PASS digest dpd_tile.v: 1c85206888d5a665 as in flow/reference/dpd_tile_2_1.sha256

The own checks on the changed top (``make -k eco-checks``) passed but for one
item of the reset check, which now runs on the final netlist:

::

    PASS reset: hreadyout, hresp and irq known at all 59 fabric edges after reset
    PASS reset: 5552 coefficient and control register bits of 16 tiles known at all 200 compute edges
    FAIL reset: scan outputs unknown at 8 of 8 shift edges (x10000000000000000)
    INFO spare reach top nand2: worst 24.840 um, ... with the unused spares only; 162 cells beyond the limit
    INFO spare reach top ao22: worst 25.110 um, ... with the unused spares only; 220 cells beyond the limit

``scan_out[17]`` stays unknown because the last flip-flops of chain 17 are the
capture engine's deskew registers, which have no reset and are clocked only in
a capture. Release 2.1's final netlist fails the same item; the check had run
only on the synthesized netlists, where it passes. It stays in as a listed
miss. The scan flush of all 18 chains, the memory scan check, the flat timing,
channels, budgets, scan enable and spare checks passed, and each of the 21
planted bad inputs was refused, among them the change's list with a used
spare left off and with an unused spare and a stranger added.

====================================== ======================== ======================== ==========================
Figure                                 Release 2.1 (run 33)     Release 2.2 (run 37)     From
====================================== ======================== ======================== ==========================
top setup, SS, func and shift          +43.9 ps, +247.7 ps      +43.9 ps, +247.7 ps      ECO sign-off, slack
top hold, all modes and corners        +10.1 ps                 +10.1 ps                 ECO sign-off, slack
flat timing, every path                +17.8 ps, hold +10.2 ps  +17.8 ps, hold +10.2 ps  flat timing check
power, top with 16 tiles (TT)          197.95 mW                197.95 mW                ECO sign-off, power
static IR drop, top                    0.88%                    0.88%                    ECO sign-off, ir
placed cells, top                      9,667                    9,667                    ECO sign-off
cells added, removed, moved, resized   n/a                      0, 0, 0, 0               frozen check
nets rerouted                          n/a                      9 (bound 18)             frozen check
wire length, top                       111,280 um               111,327 um               ECO sign-off
vias, top                              84,477                   84,498                   ECO sign-off
spares used, top                       0                        NAND2 of group 08, AO22  spare check
                                                                of group 10
spare reach left, NAND2 and AO22       18.3 um (all types)      24.8 um and 25.1 um      spare check
router markers                         0                        0                        routing check
====================================== ======================== ======================== ==========================

The top's setup slack moved from +43.877 to +43.902 ps. The resynthesis of
the patched RTL has 6,646 cells (release 2.1's 6,627); it serves the
equivalence check only.

Release runs, run 38
--------------------

In the clone of run 37, brought to e826997, ``make handoff`` rebuilt no stage
and wrote the 22 files with a manifest naming e826997 and a clean tree, and
``make handoff-check`` passed (both LEFs and the pin order as release 1.2's,
the tile's GDS, LEF and netlist as release 2.1's). The release runs of the
tile, the changed top and, after them, release 2.1's top on that build had
nothing open:

::

    SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       14 of 14 items passed, 64 s
    PASS  record       17 of 17 items passed, 0 s

The record check compared each run's figures with run 37's in
``runs/signoff.csv``.

Not run and weak points
-----------------------

- The bench can't place a strobe by the command's arrival on the ``clk`` side,
  and no test runs back-to-back captures (design review, rows 64 and 67).
- The bench runs take about 40 to 50 s in all, beyond the 40 s at which the
  sign-off command notes that gatesim and mutants slow down.
- The reach of the NAND2 and the AO22 at the top is no longer 20 um, so a
  second change of those types near groups 08 and 10 would run longer wires.
