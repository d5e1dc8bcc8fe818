Speed grade 2.0 at 1.2 GHz
==========================

Release 2.0 closes the partition at a compute clock of 833.33 ps at SS, 0.63
V, 100 C, in release 1.2's outline with its pins and pin order. The capture
delay of release 1.2 is part of the RTL, and both levels are built again from
their sources. This record covers the runs that decided the grade: release
1.2's tile timed at the new period (run 28a), the baseline of the unchanged
flow (run 28b), the run with the tile's synthesis constraints (run 29), the
``make signoff`` run 30 with ``--record`` and the release runs of run 31.

Baseline
--------

Run 28a timed release 1.2's routed tile, unchanged, at 833.33 ps in OpenSTA
with its SPEF. Every register stage between edges 3 and 10 missed, with 282
endpoints below zero. The worst path is edge 4 of a cube:

::

    Startpoint: u_products.code_q[3][0][12]$_DFF_P_
    Endpoint: u_products.cube_term[11].high_q[22]$_DFF_P_
       83.9  239.9 ^ u_products.code_q[3][0][12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      105.7  383.8 v _20920_/Y (AO33x2_ASAP7_75t_L)
    ...
      974.3   data arrival time
      929.3   data required time
      -44.9   slack (VIOLATED)

====== ======================================================= ========== =========
Edge   Endpoints at 833.33 ps                                  Worst (ps) Endpoints
====== ======================================================= ========== =========
3      squares for the cubes (``square_q``)                    -37.8      9
4      cube halves (``cube_term[].high_q``, ``low_q``)         -44.9      60
5      cross products, operand squares, cube sums              -43.2      48
6      partial products (``u_multiply`` ``product_q``)         -34.5      117
7      terms (``u_multiply`` ``value_q``)                      -37.5      27
8, 9   class sums and S                                        -27.7      13
10     rounding (``u_round.rounded_q``)                        -1.6       1
\      seven endpoints of cells that the netlist names by      -31.5      7
       number
====== ======================================================= ========== =========

Run 28b put the folded RTL through the flow as it stood, with only the
period and the lane budgets changed. Synthesis built 2,661 um2 of cells
(18,631), 2,871 um2 with scan flip-flops, and the floorplan stopped, since the
released outline holds 2,839 um2 at the 58% starting utilisation. Synthesis
noted the clock as missed by 99 ps on the path from ``u_alignment.input_q[0]``
to ``hist_out[0]``, a register driving a port buffer that it cannot speed up.
With the floorplan's limit raised in a scratch copy, the same netlist went on
to the tile's GDS and the top's clock tree:

================================================= ===================================================
Stage                                             Figure
================================================= ===================================================
tile after the tree, register paths (estimate)    +13.0 ps (``cube_term[9].one_factor.low_q``)
tile after the tree, worst path                   -21.9 ps, ``wrap_in[21]`` to ``wrap_out[21]``, the
                                                  router's view of the feedthrough
tile after the ECO stage, register paths (SPEF)   +15.2 ps (``cross_q[5][18]``)
tile sign-off slack check                         setup +2.1 ps, hold +3.7 ps: pass
top after the tree                                no setup miss; worst +52.1 ps (``scan_in[4]`` into
                                                  tile 0), hold +9.3 ps
================================================= ===================================================

Causes and fixes
----------------

Stages 3 to 10. The flow's repair reaches every stage at the new period with
SLVT cells, since the budget check allows 35% and release 1.2 used 5.5%. The
routed tile of run 29 has 6.3% SLVT and its register paths keep +12.2 ps in
the router's timing. No restaging was needed, and the RTL is release 1.2's.

Starting utilisation. The lane and hop ports of the tile are flop to pin, and
their budgets rest on the fixed places of their registers and on the tree's
arrival there. Timed in synthesis they read as a missed clock, and the
datapath grew by 1.5%. The synthesis constraints zero those ports' delays
(the load bus, the control inputs and the strap, which feed logic, keep
theirs), and the layout and sign-off keep the functional constraints. The
tile's synthesis then takes 2,621 um2 (2,831 um2 with scan, 57.8%), and meets
the clock by its own estimate. The control inputs first had their delays
zeroed too; the review found that the swap strobe feeds logic (design review,
row 42), and commit c94b66a gave them back.

The wrap feedthrough. The router's timing of ``wrap_in`` to ``wrap_out``
reads about -18 ps after every stage, as it read -15.5 ps in release 1.2: it
takes the two ports' mean clock arrival with the derate on different sides.
Sign-off's slack check, which decides, passes the same ports in runs 28b,
29 and 30.

The top. Its paths met at the new clock from the baseline on. Its worst setup
path in the router's timing is an ``obs_data`` input into the capture engine,
+48.6 ps after the top's ECO stage in run 29.

Attempts that failed
--------------------

- Synthesis at the functional constraints with ``-goal area`` (2,651 um2),
  ``-effort max`` (2,659 um2) and four tries from other seeds (the first kept,
  2,661 um2) all stayed above the 2,629 um2 that the outline allows before
  scan.
- The first synthesis constraints zeroed the control inputs too (commit
  dd791d7), which the review showed wrong (row 42).

Run 29
------

Run 29 built the tile with the synthesis constraints from the working tree of
dd791d7, then the top from that tile, and ran the sign-off command's slack,
electrical, power and goals checks on the tile (``--only``, a folder of its
own) and the own checks on both levels. The tile passed slack (setup +2.4 ps,
hold +1.7 ps) and drew 11.54 mW. The goals check ended in an error because a
partial run measures no die area, which the whole run of run 30 does. Every
own check passed, among them the flat timing of every path of the array
(setup +11.4 ps at SS). After the review the control inputs took their
budgets back in synthesis (c94b66a), and the tile's history lanes went from
-3.0 to +6.1 ps in the router's timing, which the sign-off of run 30 passes.

Run 30
------

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of d4ea4d2
with an empty build folder, from 06:14 to 06:59 UTC on 2026-12-24 (45 minutes
on 15 cores, with the CI dry run beside it for its first 19 minutes). It
built both levels to GDS and their views, signed off each, wrote the hand-off
set, ran the hand-off check and the own checks, and each of them on its bad
input, and ended with exit 0.

::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=11.564 period_ns=0.83333 setup_slack_ns=0.002446 hold_slack_ns=0.002665
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=196.78 period_ns=0.83333 setup_slack_ns=0.050446 hold_slack_ns=0.009514
    PASS handoff pins dpd_tile: dpd_tile SIZE 37.152 BY 131.76, 663 pins and 2763 shapes as in flow/reference/dpd_tile.pins.csv
    PASS handoff pins dpd_top: dpd_top SIZE 737.424 BY 148.5, 640 pins and 1896 shapes as in flow/reference/dpd_top.pins.csv
    PASS handoff pin order: 448 pins as in doc/pin_order.csv
    PASS setup func SS every path: worst 12.1 ps (tile[4].u_tile/u_products.code_q[5][2][2]$_DFF_P_/QN to
         tile[4].u_tile/u_multiply.term[2].operand_part[0].coefficient_part[0].product_q[19]$_DFF_P_/D)
    PASS hold func FF every path: worst 10.0 ps (bank[1].u_bank.write_data_q[15]$_SDFFE_PP0P_/QN to
         bank[1].u_bank.write_data_q[16]$_SDFFE_PP0P_/SI)
    PASS setup func SS wrap: 28 pins, 28 endpoints, worst 260.8 ps
    PASS starting utilisation tile: 57.83% of 37.152 x 131.760 um (488 rows), 58.80% at 8 rows fewer

Run 31
------

At cc4c324, the commit that records run 30, ``make handoff`` in run 30's
clone wrote the hand-off set (22 files, manifest naming cc4c324 with a clean
tree, no stage rebuilt), ``make handoff-check`` passed, and the sign-off
command ran with ``--release`` on each level:

::

    SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its record check passed against run 30's figures in ``runs/signoff.csv``.

Power
-----

Both power figures of run 30 come from the sign-off command's workload run on
the final netlists with the clock at the constraints' period of 833.33 ps
(the top's report gives ``period_clk_ns`` 0.83333 and ``workload_ns``
3782.29). The activity by which synthesis and layout price the tile's power is
the bench's workload test at the same period, written by
``scripts/tile_activity.py`` with ``--period-ns 0.83333``.

Release 1.2 against release 2.0
-------------------------------

============================================ ============================ ============================
Figure                                       Release 1.2, 1.125 GHz       Release 2.0, 1.2 GHz
                                             (run 26)                     (run 30)
============================================ ============================ ============================
tile setup, func at SS                       +2.5 ps                      +2.4 ps
tile hold, all corners and modes             +1.7 ps                      +2.7 ps
tile setup, shift at SS                      +3.67 ns                     +3.69 ns
top setup, func at SS                        +73.2 ps                     +50.4 ps
top hold, all corners and modes              +10.0 ps                     +9.5 ps
top setup, shift at SS                       +0.25 ns                     +0.26 ns
flat, every path of the array, setup at SS   +10.1 ps                     +12.1 ps
flat, every path, hold at FF                 +10.5 ps                     +10.0 ps
flat, wrap setup at SS                       +308.7 ps                    +260.8 ps
flat, history hop hold at FF                 +15.8 ps                     +20.5 ps
SLVT share, tile and top                     5.5%, 5.8%                   6.5%, 6.6%
tile cells, synthesized and placed           18,042 and 20,072            18,233 and 20,502
tile cell area                               2,988.5 um2                  3,015.4 um2
tile starting utilisation                    57.66%                       57.83%
top cells, synthesized and placed            6,688 and 10,253             6,657 and 9,630
top cell area                                1,493.1 um2                  1,457.6 um2
hold buffers, tile and top                   2.29%, 6.72%                 2.56%, 5.41%
insertion delay at SS                        421.7 to 441.6 ps            402.1 to 440.9 ps
skew across all tiles at SS                  19.9 ps                      38.7 ps
static IR drop, tile and top                 0.44%, 0.72%                 0.40%, 0.82%
power at TT, tile                            10.82 mW                     11.56 mW (goal 12.1)
power at TT, top with 16 tiles               184.71 mW                    196.78 mW (goal 206.9)
============================================ ============================ ============================

Release 1.2's top is the ECO on release 1.1's layout, so its cells include
the ECO's; release 2.0's top is built from its sources, and 623 fewer cells
were placed. The tile draws 6.9% more power at 6.7% more cycles a second, so
its energy a cycle rose by 0.2%.

Not run or unchecked
--------------------

- The trial swap of cells to SLVT in the specification's Power section was
  made on release 1.2's routed tile in OpenSTA, outside the flow, and its
  figure is an estimate with the port activity only.
- Antenna is not applicable (the kit has no rules), and so are the faults,
  rebuilt and frozen checks. DRC runs on sampled windows.
- SRAM timing and power rest on typical-only Liberty and are estimates.
- The router leaves the three M5 spacing markers at the die edge of releases
  1.1 and 1.2 (``code_in[32]``, ``code_in[76]`` and ``code_out[118]`` against
  VSS); the sign-off deck does not report them.
