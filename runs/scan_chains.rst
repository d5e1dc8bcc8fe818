Scan chains as stitched
=======================

The scan flush check (``make check-scan``, part of ``make -k checks``) traced
every chain of the tile and of the top on the final netlists of the
``make signoff`` run at commit 22a6989 (runs 13 and 14) and shifted 64 bits
through each one in the simulator, with the kit's cell models. A chain inverts
when it holds an odd number of the kit's scan flip-flops, whose only output is
inverted. Every flip-flop is on a chain except the four reset synchroniser
stages. The table copies the check's chain tables
(``build/checks/scan/tile_chains.txt`` and ``top_chains.txt``).

========= ============ ================ ================ ===================
Chain     Tile flops   Tile inverts     Top flops        Top inverts
========= ============ ================ ================ ===================
0         190          no               3040             no
1         190          no               3040             no
2         191          yes              3056             no
3         190          no               3040             no
4         190          no               3040             no
5         191          yes              3056             no
6         190          no               3040             no
7         191          yes              3056             no
8         190          no               3040             no
9         190          no               3040             no
10        191          yes              3056             no
11        190          no               3040             no
12        190          no               3040             no
13        191          yes              3056             no
14        190          no               3040             no
15        191          yes              3056             no
16                                      193              yes
17                                      2386             no
========= ============ ================ ================ ===================

Chains 0 to 15 at the top run from the ``scan_in`` ports straight into the
same chain of tile 0 and on through tiles 1 to 15, so each is 16 tile chains
long. Chain 16 holds the top's ``hclk`` flip-flops and chain 17 its own ``clk``
flip-flops; both begin and end on the west edge.
