# The router's placement and repairs price the power of the workload's port
# activity, and a share of power against area; the test ends with the session,
# so every stage sets it again.
set_power_test -input_vcd $::env(TILE_ACTIVITY) -scope $::env(TILE_ACTIVITY_SCOPE)
set_opt_config -area_per_power $::env(TILE_AREA_PER_POWER)
