Top: a scan chain of its own, and the register tree's aim
==========================================================

Run 11, commit 15287bb
----------------------

The top's scan stitch had ended a top chain segment on each of tile 0's 16
scan inputs, which the RTL ties to the ``scan_in`` ports, so sign-off's equiv
and rtl checks failed their ``macros`` item (run 10 and the partial run at
cebc6aa). Commit 15287bb gives the top's 2,386 ``clk`` scan flip-flops chain
17 of their own, between the new ports ``scan_in[17]`` and ``scan_out[17]`` on
the west edge, and leaves tile 0's scan inputs on the ports. The top was taken
to GDS with the tile of commit e72b440 and these checks were run on it:

=========== ======= =====================================================
Check       Verdict Note
=========== ======= =====================================================
equiv       PASS    6 of 7 items; the 7th was the pending row of the old
                    ``macros`` miss, which no longer failed
rtl         PASS    as equiv
structure   PASS
crossings   PASS
macros      PASS
slack       PASS    setup +54.6 ps at SS, hold +4.2 ps (shift, FF)
clocks      PASS
electrical  FAIL    8 pins over the 320 ps slew limit at SS, worst
                    324.8 ps, all on the scan enable's buffer tree behind
                    a delay cell ``HB1xp67`` that setup repair had taken
                    as a buffer with seven loads
=========== ======= =====================================================

The budget check found the top's hold buffers at 8.4% of the cell area,
over the 8% budget. 1,761 of them sat on the capture path out of tile 0
(the D inputs of the capture engine's and the code capture's registers,
1,149) and on the ``code_out`` ports (612), and none on a path into the
tiles. The top's ``clk`` registers were 28.2 ps after the tiles' registers
at FF, where the tree stage had aimed at 12: its estimate read -0.3 ps after
the tree, so a delay buffer of about 20 ps went in at the root, and the
routed layout read about 13 ps more than the estimate.

Run 12, the register tree's aim
-------------------------------

The working tree of commit 22a6989 was run to GDS twice side by side, with
7 threads each, once with the aim at 12 ps and once at 0 ps. Both keep the
delay cells out of setup repair and 5% of each slew limit in hand.

=============================================== ============= =============
Figure (flow's own reports)                     aim 12        aim 0
=============================================== ============= =============
delay buffers added at the register tree's root 1             0
top registers after tile registers, FF, routed  31.3 ps       12.7 ps
hold buffers, share of cell area                8.4%          5.8%
placed cells                                    10,610        10,005
setup WNS at SS before the ECO stage            +46.7 ps      +73.9 ps
=============================================== ============= =============

With aim 0 a partial sign-off run (slack, electrical, clocks) passed: setup
+74.5 ps, hold +10.1 ps, no slew over the limit. Commit 22a6989 takes aim
0; its flow at 8 threads gave the same layout figures, and the partial run
of equiv, rtl, macros, structure, crossings, slack, electrical, clocks, sdc,
constrained and exceptions passed every item.
