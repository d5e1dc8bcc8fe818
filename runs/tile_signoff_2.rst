Tile sign-off 2: history hold in shift mode
===========================================

With the derived outline (42.336 x 116.64 um) and the re-derived wrap and
history budgets, every functional check of the tile passed, and the whole run
failed on two items:

- slack, ``hold/shift`` at SS, TT and FF: -16.7 ps, from ``hist_in[15]`` to
  ``u_alignment.w2_q[1]``; 28 of 6,095 endpoints missed.
- record: no row for the tile in ``runs/signoff.csv``.

The history budget of 20 ps minimum input delay was bound to the functional
mode only, so in shift the catch-all port entry set the minimum to zero. A
lane that meets functional setup cannot also meet hold from a zero minimum
(it needs about 37 ps of lane delay at SS against about 26 ps allowed). The
west neighbour's clock to output is the same in every mode, so the history and
wrap budgets now hold in both modes, and the shift constraints use the same
figures in place of a maximum-delay bound on the wrap. The next run recorded
its figures.
