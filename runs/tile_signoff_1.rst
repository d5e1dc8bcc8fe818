Tile sign-off 1: wrap constraint counted one clock latency
==========================================================

The first whole sign-off of the tile (K = 11, fixed outline of 42.336 x 86.4 um,
83.5% routed utilisation) failed. Layout checks passed (placement, grid,
routing with no violation, DRC with stock markers only, LVS, clocks,
parasitics, equivalence with the RTL). Timing and the bench failed.

Failing items, as the sign-off report gave them:

- slack, ``output_setup`` in both modes and at every corner on the 28 wrap
  lanes: -147 ps at SS, -101 ps at TT, -75 ps at FF.
- slack, ``setup/func`` on 28 ``hist_in`` to W1 endpoints: -68 ps at SS.
- sdc, ``driver/shift``: the shift constraints drove ``hist_in`` with another
  buffer than the configuration named for that mode.
- bench: every run failed on "LOAD write took 1 wait states, none expected".
- record: no row for the tile in ``runs/signoff.csv``.

Causes and fixes:

- The wrap was bounded by ``set_max_delay`` between its ports, which counted
  the input's reference-pin clock latency (about 150 ps) and not the
  output's. The bound was replaced by input and output delays on both wrap
  ports, each against the mean clock arrival, that leave exactly 30 ps inside
  the tile. The wrap budget was re-derived with the kit's SLVT setup (25 ps)
  and each tile segment of the wrap given 40 ps (specification, Budgets).
- ``hist_in`` had a minimum input delay of zero, so hold repair padded the
  lane and broke setup. The minimum is now the west neighbour's clock to
  output at FF (20 ps), each lane's port buffer is chosen to balance its setup
  and hold, and the W1 and W2 registers are placed in their pins' rows.
- A LOAD write needs one wait state because its set field arrives with the
  write data. The interface now says so, and the bench expects it.
- The outline was fixed at 320 rows; it is now derived from the synthesized
  area at 58% (432 rows).

=============================== ============ ==============
Figure                          Sign-off 1   Sign-off 3
=============================== ============ ==============
setup WNS at SS, functional     -147 ps      +1.8 ps
hold WNS, all modes             +3.0 ps      +3.3 ps
routed utilisation              83.5%        61.0%
router violations               0            0
cells (synthesized)             17,476       17,436
=============================== ============ ==============
