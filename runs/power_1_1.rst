Power recovery for release 1.1
==============================

Release 1.0 drew 11.77 mW a tile and 213.1 mW for the top with its 16 tiles,
by sign-off's power check (final netlist with its parasitics, mode ``func``,
TT, the bench's workload test, make signoff run 19). Release 1.1 had to come
8% below at both levels, at most 10.83 and 196.0 mW, with every 1.0 target
held. The activity comes from a run without cell delays, so glitch power is
left out of every figure here, and no glitch saving is claimed.

Where the power went in 1.0
---------------------------

The tile's report, broken down by ``scripts/power_breakdown.py`` (run 21a,
the 1.0 layout rebuilt and its power check run again, 11.771 mW):

::

    kind               cells  internal  switching  leakage  total mW
    flip-flops          3046     4.778      0.921    0.010     5.709
    logic              10764     1.647      1.529    0.018     3.194
    clock buffers         84     0.339      0.932    0.003     1.273
    inverters           3994     0.178      0.902    0.005     1.086
    other buffers        307     0.077      0.259    0.002     0.338
    hold buffers         961     0.069      0.021    0.000     0.091
    port buffers         602     0.040      0.038    0.001     0.079

    flip-flops of                             count  total mW  toggles a cycle
    u_multiply.term                            1341     2.615             0.24
    u_products.cube_term                        364     1.007             0.47
    u_products.cross_q                          180     0.482             0.49
    u_products.square_q                         153     0.412             0.44
    u_products.code_q                           126     0.346             0.50
    u_alignment                                 114     0.302             0.49
    u_coefficients                              341     0.072             0.00
    u_feedthrough                               248     0.043             0.01

The flip-flops take half of the tile. A scan flip-flop that is clocked draws
about 1.5 uW at every edge whatever its data does: the 24 load-bus and control
flip-flops of ``u_feedthrough``, whose data hardly moves, cost as much each as
a datapath flip-flop that toggles a quarter of its cycles, while the gated
coefficient and capture registers cost 0.2 uW each. Fewer clocked flip-flops
therefore pay most. The products' squares and cross products were computed at
edge 3 and carried to edge 5 through 333 flip-flops, 171 more than the codes
they come from need.

The other causes, each read from the same report:

- Inverters: 1,486 of the 3,994 are driven by a flip-flop's QN, 725 of them
  with a single load, because the kit's scan flip-flop has only QN and
  synthesis keeps every register's polarity for the checks that pair them with
  the RTL. They draw 1.09 mW, 0.9 mW of it the switching of the nets they
  drive, which would remain without them.
- Buffers: 278 buffers and 443 inverters of fanout repair draw 0.51 mW, the 602
  port buffers 0.08 mW and the 961 hold buffers 0.09 mW.
- Wire: 86.5 mm in 4,895 um2. Timed without parasitics the tile reads
  10.64 mW, so the wires carry about 1.1 mW of the 4.60 mW of switching; most
  of the switching is the pins' own capacitance.
- Clock tree: 84 SLVT buffers, leaves of 18 to 63 flip-flops, three to four
  levels on M4 to M6, 1.27 mW. Its switching (0.93 mW) is mostly the
  flip-flops' clock pins.
- Thresholds: with timing left aside, every SLVT cell as RVT would save
  0.30 mW, every flip-flop as RVT 0.29 mW and the other LVT cells as RVT
  0.12 mW (swaps on the 1.0 layout, no repair). Leakage is 0.04 mW at TT.
- Wrap registers outside tiles 0 and 1: every tile is counted at tile 0's
  figure, and tile 0's wrap registers carry data, so gating them elsewhere
  would not move a sign-off figure. It was not done.

At the top the 16 tiles take 188.3 mW, the four memories 22.0 mW and the
top's own logic 2.8 mW. Of the memories' figure, 8 mW is the specification's
2 mW a macro, which sign-off adds to their Liberty power. The Liberty gives
each clock pin 1.345 pJ on each edge, with no condition on the enable, and
little else: six clock pins, four at 1.125 GHz and two at 250 MHz, draw about
13.4 mW whether or not a memory is read or written, and in the workload they
are idle in most cycles.

Fixes
-----

Five changes were kept, all in one layout per level:

- Synthesis and every layout stage price power by the activity of tile 0's
  ports in the workload test (``scripts/tile_activity.py``), at 1% of power for
  1% of area.
- The product generator forms its operand squares and cross products at edge
  5 from the codes of edge 4 (171 flip-flops fewer, 3,046 to 2,875). Function
  and latency are unchanged.
- The tile is synthesized at high effort, which with the power weight gave 3%
  less by the synthesis estimate in 0.4% less area.
- The history lanes' capture registers are SDFHx4 (SLVT), and their buffer
  choice aims setup 4 ps above hold (below).
- Each memory's clock pin is behind a clock gate that opens on its registered
  enable, an SLVT ICGx4 at the pin that takes the place of the memory's clock
  buffer.

The outline is held at release 1.0's 688 sites by 488 rows; the cells of 1.1
take 2,822 um2, 57.7% of it.

Runs
----

Run 21 covers the development runs, each a ``signoff run --only`` on its own
folder, and the estimates of the layout tool's power simulation of the
workload's port activity (within 1% of sign-off's figure on the 1.0 layout).

======= =============================================== ========== ========== ========== ===========================
Run     Tile                                            Power (mW) Setup (ps) Hold (ps)  Note
======= =============================================== ========== ========== ========== ===========================
21a     release 1.0 rebuilt                             11.771     +3.2       +2.3       the baseline
21b     synthesis priced on the activity                11.408     +1.9       -0.8       history lane hold
21c     21b, layout priced, edge-5 operands             10.905     -0.02      -1.06      history lanes both ways
21d     21c, SDFHx4 lane registers, setup aim 4 ps      11.016     +0.58      +3.5       passes
21e     21d, synthesis at high effort                   10.820     +2.5       +1.7       passes, whole run too
======= =============================================== ========== ========== ========== ===========================

The history lanes set the tile's margins. Between a history input and its
capture register the timer takes both the reference register's and the
capture register's clock paths with 5% OCV and no common-path credit, so a
lane's setup and hold limits lie only about 10 ps apart, and that room shrinks
with the stages of the tile's clock tree. Every netlist change of 21b and 21c
gave a tree of four to five levels against three to four in 1.0 (latency
138 to 149 ps), and the lanes' room fell from 10.0 to 5.3 ps in the flow's own
timing, which sign-off reads about 4.5 ps tighter still. The SDFHx4's setup and
hold times gave back 3.4 ps, and sign-off reads a lane's setup about 3 ps lower
and its hold about 1 ps higher than the flow, so the buffer choice now aims
setup 4 ps above hold.

Tried and dropped, each judged after the clock tree:

- ``repair_timing -recover_power`` after hold repair, and slack given to power
  in setup repair: no change to the layout or its estimate.
- Placement density 0.80 in place of 0.70: 11.1 mW by the estimate as before.
- Thresholds raised by slack (SLVT to LVT above 40 ps, LVT to RVT above 60 ps,
  2,419 cells): 0.07 mW less by the estimate, but sign-off setup -5.1 ps on
  nine datapath endpoints. At 80 and 120 ps only 321 cells moved.
- Area worth 2% for 1% of power in layout: the lanes' room fell to 4.9 ps.
- Clock tree settings (clusters of 60 sinks, a BUFx16f or BUFx4 root, 80 um
  between buffers, a 60 ps slew aim, a 40 ps skew limit, 60 um cluster span):
  none gave a shallower tree, and insertion stayed or rose to 185 ps.
- Synthesis at a power weight of 2 (high effort): 0.04 mW less by the
  synthesis estimate, but 2,652 um2 of cells, over 58% of the held outline.
  Maximum effort gave 0.03 mW less and 1.3 ps of lane setup in the flow.

At the top (run 21f, with the 1.0 tile), clock gates of ICGx1 behind each
memory's own buffer took the memories from 22.0 to 8.9 mW (estimate,
typical-only Liberty), but left slews of 0.47 ns at the gates' outputs
(limit 0.32 ns). An ICGx4 at the memory's pin mended that, with top setup
+95.9 ps and hold +9.9 ps. With the 1.1 tile (run 21g) the gate behind the
buffer clocked the ``clk`` memories only 19 to 30 ps ahead of their registers
and the ``hclk`` ones 15 to 17 ps after, and the top's hold buffers rose to
8.7% of its cell area. The SLVT ICGx4 in the buffer's
place leads them by 51 to 65 ps on ``clk`` and 25 ps on ``hclk``, as in 1.0,
with hold buffers at 6.9%.

Before and after
----------------

The tile, release 1.0 (run 19) against release 1.1 (run 23), by group as
sign-off reports them and by kind of cell as ``scripts/power_breakdown.py``
reads the report:

========================= ========= =========
Tile (mW)                 1.0       1.1
========================= ========= =========
all                       11.77     10.82
internal                  7.13      6.56
switching                 4.60      4.23
leakage                   0.04      0.03
sequential                5.71      5.33
combinational             4.79      4.30
clock tree                1.27      1.18
flip-flops (count)        3,046     2,875
logic                     3.19      3.04
inverters                 1.09      0.99
other buffers             0.34      0.12
hold and port buffers     0.17      0.15
========================= ========= =========

::

    flip-flops of                             count  total mW  toggles a cycle
    u_multiply.term                            1341     2.601             0.24
    u_products.cube_term                        364     0.991             0.47
    u_alignment                                 114     0.379             0.49
    u_products.code_q                           126     0.347             0.50
    u_products.cross_q                           60     0.197             0.49
    u_products.square_late_q                     51     0.154             0.44
    u_products.square_q                          51     0.153             0.44

The products' squares and cross products went from 333 flip-flops and
0.89 mW to 162 and 0.50 mW. The history lanes' SDFHx4 registers cost about
0.08 mW more in ``u_alignment``. Pricing by the workload and the high-effort
synthesis took most of the rest out of the logic and the repair buffers, and
the SLVT share fell from 14.8% to 5.5%. The tile's wire stayed at 86.3 mm.

The top, by the parts that its figure adds:

=========================== ========= =========
Top (mW)                    1.0       1.1
=========================== ========= =========
all                         213.1     184.7
16 tiles                    188.3     173.1
four memories (estimate)    22.0      8.9
top logic                   2.8       2.7
of which clock tree         1.13      1.00
of which sequential         1.17      1.16
of which combinational      0.49      0.50
=========================== ========= =========

The timing margins at sign-off:

========================== ========== ==========
Margin                     1.0        1.1
========================== ========== ==========
tile setup at SS           +3.2 ps    +2.5 ps
tile hold                  +2.3 ps    +1.7 ps
top setup at SS            +88.6 ps   +73.7 ps
top hold                   +9.9 ps    +10.0 ps
flat, every path, setup    +7.8 ps    +10.1 ps
flat, every path, hold FF  +10.4 ps   +10.5 ps
top hold buffers           4.17%      6.87%
========================== ========== ==========

Release runs
------------

Run 22, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 6cff77c,
signed off both levels but failed one own check: the scan check's
planted-fault test looked for a chain of 190 or 191 flip-flops, the length of
1.0's chains, while the check had failed on the 179-flop chain as it must.

::

    FAIL scan check on the bad tile: no line for the planted fault ^FAIL scan flush chain [0-9]+: 19[01] flops
    make[1]: *** [flow/checks.mk:171: check-scan-bad] Error 1

The pattern now asks for the chain's failed flush (7f3e912). Run 23, the same
command from a clean clone of 7f3e912, ended in SIGNOFF PASS at both levels,
every own check passing and failing on its planted bad input, and recorded
the figures that d5e1ac6 commits.

::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS scan check on the bad tile: the check failed on the bad input, as it must
    make signoff: exit 0

Run 24, at d37cf0e on run 23's build after ``make handoff`` (manifest: commit
d37cf0e, tree clean): ``signoff run --release`` on each level.

::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=10.82 ...
    SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=184.68 ...
    SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run or estimated: the memories' power and timing rest on their
typical-only Liberty; glitch power is not counted; the workload is the only
activity measured, and synthesis and layout priced power on its port activity.
