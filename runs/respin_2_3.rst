Base-layer revision of the top, release 2.3
===========================================

Release 2.3 builds the top again from its sources with release 2.2's strobe
rule in the RTL, so firmware sees release 2.2's function and ID reads version
0x03. The tile is release 2.1's byte for byte. The revision clears release
2.2's two listed misses: every scan output is now known from the first shift
edge after reset at both levels, and the top's spares are all unused and placed
again by release 2.1's rule. This record covers the development run 39, the
``make signoff`` run 40 with ``--record`` and the release runs 41.

Chain ends
----------

Release 2.2's reset check on the final netlist found ``scan_out[17]`` unknown
at all eight shift edges, because chain 17 ended in the capture engine's
deskew, which has no reset and is clocked only during a capture. Run with the
tile's final netlist as well (it had run with the tile's synthesized netlist,
whose scan outputs are tied), the check showed more: with the first 2.3 top,
whose stitch already ended chain 17 in flops that the reset clears, it still
failed at 8 of 8 edges on ``scan_out[1]`` and ``scan_out[2]``
(``111111111111111xx1``). A probe of tile 0 and tile 15 before the shift
showed why: tile chains 1 and 2 end in the tiles' ``coef_out`` and
``capt_out`` feedthrough, which have no reset. ``coef_out`` loads the top's
load bus, whose data bits carried the loader's unloaded group registers, and
``capt_out`` sits behind the capture gate, which stays shut out of reset.

The tile can't change, so the fix is in what the top sends it. The loader now
drives zeros between load words, and the top sets the tiles' capture enable
for as long as it holds the tiles' reset, so the capture feedthrough of every
tile loads known codes then. With that alone the check failed at 2 of 8 edges
on ``scan_out[17]``: positions 4 and 5 of chain 17 were the code capture's
write data registers, which the reset clears but which reload the deskew's
output on every edge. The deskew's clock gate now also opens in the tile
reset, and the check passed.

The independent review then showed that the stitch's test (data input
constant with the resets low in test mode) would keep choosing such write
data registers if the fill were ever dropped, and that its synchroniser test
missed the reset crossings' first stages (design review, rows 68 to 79). The
stitch now takes a chain's last nine flops only from cleared flops with
nothing but input ports, reset synchroniser stages and other cleared flops one
level behind them, and finds a first stage by a register of the other clock
anywhere behind its data input. 88 of the top's 2,606 scan flops qualify. A
transitive form of the same test left 9, too few for two chains, since most
control registers have an unloaded data register somewhere in their cone,
masked by their own control. Chain 17 now ends in the reset hold's counter,
the loader's and read server's toggles and the tile reset register, chain 16
in the slave's interrupt, delay and state registers and the banks' write
enables.

The locked reset bench samples eight ``clk`` shift edges, which are one or two
``hclk`` edges of chain 16, and never the last flop before the first edge. The
scan end check samples every output before the first edge and after eight
edges of its own clock, and fails on planted flops without reset at position
0 of chain 17 and at positions 3 to 8 of chain 16.

The reset check's lines on run 40's final netlists (synthesized netlists
first, then final):

::

    PASS reset: scan_out[17:0] known at 8 shift edges after reset (000000000000000000)
    PASS reset: scan_out[17:0] known at 8 shift edges after reset (111111111111111111)
    PASS scan ends: scan_out[15:0] and [17] known at positions 0 to 8 over 8 clk shift edges, scan_out[16] over 8 hclk shift edges
    PASS reset check on the final netlists with chain 17 ending in flops without reset: the check failed on the bad input, as it must
    PASS scan ends with an unknown flop at position 0 of chain 17: the check failed on the bad input, as it must
    PASS scan ends with unknown flops at positions 3 to 8 of chain 16: the check failed on the bad input, as it must

The tile's activity
-------------------

The tile's synthesis and layout price power by the activity of tile 0's ports
in the bench's workload test. With release 2.3's RTL and testbench that
activity differs (the fill in the reset, and release 2.2's tests in the
bench), and synthesis on it gave 18,218 cells against release 2.1's 18,233, so
the tile would no longer have been release 2.1's. The tile's flow now reads
the VCD of release 2.1's bench from ``flow/reference``, checked against its
sum when unpacked. ``scripts/tile_activity.py`` run at 9f998f3 wrote that
VCD byte for byte (same SHA-256) on this machine. ``make tile-activity``
writes the current bench's activity beside it. The tile's sign-off power,
which the command measures on the current bench's workload, is 11.65 mW
against 11.64 mW in run 37 with the same layout.

Other changes
-------------

- Release 2.2's patches, its query script and its edit list leave the tree.
  The edit stage (``flow/eco/edit.tcl``), the change's pictures, the spare
  check's used list and the frozen sign-off configuration (a template in
  ``flow/eco/``) stay for the next metal-only change (*Ibarra-DPD
  specification*, Metal-only changes). Release 2.2 builds at e826997.
- The capture series bench (``make capture-series-test``) runs captures back
  to back with strobes in every drop window and on both ends of a gap. It
  fails on release 2.1's accept term and on a drop window opened one edge
  early:

  ::

      BENCH FAIL capture_series: series 1 capture 1: vector sampled at edge 5792: code_out holds the codes of set 2, set 1 expected (4839.802 ns, clk edge 5803)
      BENCH FAIL capture_series: series 3 capture 2: vector sampled at edge 9230: code_out holds the codes of set 3, set 1 expected (7707.094 ns, clk edge 9241)

- The placed tile's equivalence names its 30 unpaired points, all spare
  flip-flops, and fails on a netlist with two stray flip-flops, which CI now
  runs (``make tile-equiv-bad``).
- The spare check also holds every unused spare's input to a routed tie net
  in the final DEF (810 tie inputs in the tile, 432 in the top), and fails on
  planted layouts with one tie input's wiring taken out.

Runs
----

Run 39 was the sign-off of the first 2.3 top on a copy of run 37's tile build,
from the working tree of fdbf405, with the first form of the stitch's test. It
ended with 28 checks passed and two failed: levels, since no tile run had
judged the tile's GDS in that build, and record, since without a tile run the
top's power counted the top alone (11.81 mW). Its slack was +52.0 ps setup and
+10.1 ps hold.

Run 40 is ``make signoff --record`` from a clean clone of a57cf0e, in 42
minutes:

::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS digest: 3 of 3 files as in flow/reference/dpd_tile_2_1.sha256
    PASS handoff pins dpd_top: dpd_top SIZE 737.424 BY 148.5, 640 pins and 1896 shapes as in flow/reference/dpd_top.pins.csv
    PASS handoff pin order: 448 pins as in doc/pin_order.csv
    make signoff: exit 0

Every own check passed on the final layouts and netlists of both levels, and
each of the 26 planted bad inputs was refused. ``runs/signoff.csv`` holds
its ``dpd_tile`` and ``dpd_top`` figures.

================================== ===================== ===================== ===================== ========================
Figure                             Release 2.1 (run 33)  Release 2.2 (run 37)  Release 2.3 (run 40)  From
================================== ===================== ===================== ===================== ========================
top setup, SS, func                +43.9 ps              +43.9 ps              +44.2 ps              top sign-off, slack
top setup, SS, shift               +247.8 ps             +247.7 ps             +236.3 ps             top sign-off, slack
top hold, func and shift (FF)      +10.1 ps              +10.1 ps              +10.1 ps              top sign-off, slack
tile setup and hold                +2.0 ps, +1.6 ps      the same              the same              tile sign-off, slack
flat timing, every path            +17.8 ps, hold +10.2  the same              +17.8 ps, hold +10.6  flat timing check
power, top with 16 tiles (TT)      197.95 mW             197.95 mW             198.25 mW             top sign-off, power
static IR drop, top                0.88%                 0.88%                 0.90%                 top sign-off, ir
placed cells, top                  9,667                 9,667                 9,711                 budget check
synthesized cells, top             6,627                 6,627                 6,657                 top sign-off
SLVT share, top                    6.9%                  6.9%                  6.5%                  budget check
hold buffers, top                  5.13%                 5.13%                 4.99%                 budget check
insertion, all tiles (SS)          411.8 to 438.6 ps     the same              411.9 to 438.7 ps     flat timing check
skew across all tiles              26.7 ps               26.7 ps               26.7 ps               flat timing check
spares, top                        16 groups, 1.66%      two used              16 groups, 1.66%,     spare check
                                                                               none used
spare reach, top, worst type       18.3 um               24.8 and 25.1 um      18.3 um (buffer)      spare check
                                                         (NAND2, AO22)
router markers                     0                     0                     0                     routing check
wire length, top                   111,280 um            111,327 um            110,573 um            top sign-off, routing
reset check, final netlists        fails on              fails on              passes                reset check
                                   ``scan_out[17]``      ``scan_out[17]``
================================== ===================== ===================== ===================== ========================

The release 2.1 and 2.2 figures are those of their records, and release 2.1's
reset item was found failing only in 2.2's run. No figure lost more than 10 ps
but the shift-mode setup, whose worst path is the same in all three, from
``rst_n`` through the port buffer and the compute reset's bypass to
``u_compute_reset_seen.first_stage``. Release 2.1 had an SLVT BUFx3 as the
port buffer (33.4 ps); release 2.3's timing repair put an RVT BUFx3
(``rebuffer327``, 52.7 ps) there, and the path lost 11.5 ps against the
tester's input delay of 2.0 ns in a 10 ns period. The functional setup path
moved from ``obs_data[17]`` into the ADC pin register to ``scan_in[17]`` into
a code capture write register, as the chain order changed.

Release runs, run 41
--------------------

In the clone of run 40, brought to b33db5b, ``make handoff`` rebuilt no stage
and wrote the 22 files with a manifest naming b33db5b and a clean tree, and
``make handoff-check`` passed (both LEFs and the pin order as release 1.2's,
the tile's GDS, LEF and netlist as release 2.1's). The release runs of the
tile and the top on that build had nothing open:

::

    SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s

The record check compared each run's figures with run 40's in
``runs/signoff.csv``.

Not checked
-----------

- The stitch's test looks one level back only; the reset and scan end checks
  on the final netlists are what prove the chain ends (design review, row 68).
- The tile's stitch enforces no chain-end rule; its ends hold because every
  chained tile register is known after the tile reset (row 74).
- No bench run sends CAPTURE during the tile reset hold.
