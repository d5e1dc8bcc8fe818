# dpd_tile_s7: the base's netlist on the outline that the strip's rule gives
# at 7:1, derived rather than held
set released_outline {}

# The feedthrough crosses 45.36 um, so the wrap's split gives it 29 ps inside
# instead of 27 and the row's margin 11.5 ps; the constraints read this.
set ::env(WRAP_OUT_MAX) 444.0

# With the longer lanes, sign-off read the history lanes' hold 0.4 to 1.3 ps
# below the router's estimate and their setup at least 3.5 ps above the worst
# path, so the buffer choice aims setup only 2 ps above hold.
set lane_setup_bias 2.0
