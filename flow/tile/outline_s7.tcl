# dpd_tile_s7: the base's netlist on the outline that the strip's rule gives
# at 7:1, held from release 3.1 on
set released_outline {840 400}

# The feedthrough crosses 45.36 um, so the wrap's split gives it 29 ps inside
# instead of 27 and the row's margin 11.5 ps; the constraints read this.
set ::env(WRAP_OUT_MAX) 444.0

# With the longer lanes, sign-off read the history lanes' hold 0.4 to 1.3 ps
# below the router's estimate, and the window between their setup and hold
# is 2 to 3 ps. Aims of setup 2, 1 and 0 ps above hold gave a worst hold of
# 0.0, 0.8 and 1.3 ps and a worst lane setup of 2.1, 2.1 and 1.9 ps, so the
# buffer choice aims the two equal.
set lane_setup_bias 0.0

# The enable's tree in each of 16 tiles in a row left scan_en 62 ps short of
# the shift period at tile 15, so scan_en_out bypasses the tree (flow/tile/place.tcl).
set scan_enable_bypass 1
