include = "signoff/dpd_tile_s7.limits.toml"
design = "designs/dpd_tile.json"

[files]
synth = "build/dpd_tile_s7/synth/dpd_tile.v"
def = "build/dpd_tile_s7/final/dpd_tile.def"
gds = "build/dpd_tile_s7/final/dpd_tile.gds"

# release 2.0: release 1.2's energy a cycle at the 1.2 GHz clock plus 5%
# (10.82 mW, make signoff run 26, x 1.2 / 1.125 x 1.05), at TT on the workload
[[goal]]
figure = "power_mw"
max = 12.1

# the 7:1 strip's tile gives its wrap feedthrough 29 ps inside (the
# specification's Budgets), so wrap_out keeps 444.0 ps outside
[[mode]]
name = "func"
sdc = ["constraints/dpd_tile_func.sdc"]
vars = { WRAP_OUT_MAX = "444.0" }

[[mode]]
name = "shift"
sdc = ["constraints/dpd_tile_shift.sdc"]
vars = { WRAP_OUT_MAX = "444.0" }

[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# port budgets of the tile, derived in the specification's Budgets section
[[timing.port]]
name = "code_in*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "code_out*"
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "hist_in*"
input_ns = [0.020, 0.7413]

[[timing.port]]
name = "hist_out*"
modes = ["func"]
output_ns = [0.0, 0.6973]

[[timing.port]]
name = "wrap_in*"
input_ns = [0.0, 0.3333]

[[timing.port]]
name = "wrap_out*"
output_ns = [0.0, 0.4440]

[[timing.port]]
name = "*_in*"
input_pct = [0, 60]

[[timing.port]]
name = "tile_index*"
input_pct = [0, 60]

[[timing.port]]
name = "*_out*"
output_pct = [0, 60]

# drivers and loads: SLVT buffers on the wrap and history lanes, as the
# neighbouring tile's own port buffers are
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "wrap_*"
driver = "BUFx6f_ASAP7_75t_SL"
load_ff = 2.0

[[timing.port]]
name = "hist_*"
driver = "BUFx4f_ASAP7_75t_SL"
load_ff = 2.0

[[timing.port]]
name = "*"
driver = "BUFx3_ASAP7_75t_L"
load_ff = 2.0
