Tile sign-off 4: setup margin for the hand-off view
===================================================

The top's sign-off failed ``min_period/func/SS`` by 0.8 ps at all 16 tile
clock pins: the tile's SS view gave a minimum period of 889.68 ps. The view's
minimum period is the period less the worst setup slack of the paths between
the tile's own registers, with the clock port ideal. That path,
``u_multiply.term[8].value_q[3]`` to ``u_multiply.square_sum_q[31]``, was at
-0.79 ps in the view's session, while the flow's repair had stopped on port
paths. Repair now aims 10 ps past the setup limit in the tree, route and ECO
stages.

The whole sign-off of the tile at commit e72b440 then ended in SIGNOFF PASS,
with 26 checks passed, and its figures were recorded.

======================================== ============= =============
Figure                                   Sign-off 3    Sign-off 4
======================================== ============= =============
SS view minimum period                   889.68 ps     872.39 ps
setup WNS at SS (a ``hist_in`` lane)     +1.8 ps       +1.0 ps
hold WNS                                 +3.3 ps       +3.5 ps
placed cells                             19,683        19,728
cell area                                3,011.9 um2   3,014.1 um2
SLVT share                               13.2%         14.5%
static drop                              0.35%         0.33%
power at TT on the workload              11.68 mW      11.71 mW
======================================== ============= =============

Both runs use the tile's own M6 pins as ideal supplies for the drop, and the
rtl check rests 1,156 of its 9,457 compare points on random cycles.
