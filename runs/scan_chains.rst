Scan chains as stitched
=======================

The scan flush check (``make check-scan``) traced every chain of the tile and
of the top on the final netlists of commit 027e204 and shifted 64 bits through
each one in the simulator, with the kit's cell models. A chain inverts when it
holds an odd number of the kit's scan flip-flops, whose only output is
inverted. Every flip-flop is on a chain except the four reset synchroniser
stages.

========= ============ ================ ================ ===================
Chain     Tile flops   Tile inverts     Top flops        Top inverts
========= ============ ================ ================ ===================
0         190          no               3190             no
1         190          no               3189             yes
2         191          yes              3206             no
3         190          no               3189             yes
4         190          no               3189             yes
5         191          yes              3205             yes
6         190          no               3189             yes
7         191          yes              3205             yes
8         190          no               3189             yes
9         190          no               3189             yes
10        191          yes              3205             yes
11        190          no               3189             yes
12        190          no               3189             yes
13        191          yes              3205             yes
14        190          no               3189             yes
15        191          yes              3205             yes
16                                      193              yes
========= ============ ================ ================ ===================

Chains 0 to 15 at the top pass the top's own ``clk`` flip-flops and then the
same chain of tiles 0 to 15. Chain 16 is the top's ``hclk`` chain.
