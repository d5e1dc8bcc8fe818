include = "signoff/dpd_tile.limits.toml"
design = "designs/dpd_tile.json"

[files]
synth = "build/dpd_tile/synth/dpd_tile.v"
def = "build/dpd_tile/final/dpd_tile.def"
gds = "build/dpd_tile/final/dpd_tile.gds"

# release 1.1: 8% below release 1.0 (11.77 mW, make signoff run 19), at TT on the workload
[[goal]]
figure = "power_mw"
max = 10.83

[[mode]]
name = "func"
sdc = ["constraints/dpd_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_tile_shift.sdc"]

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
input_ns = [0.020, 0.7969]

[[timing.port]]
name = "hist_out*"
modes = ["func"]
output_ns = [0.0, 0.7529]

[[timing.port]]
name = "wrap_in*"
input_ns = [0.0, 0.3556]

[[timing.port]]
name = "wrap_out*"
output_ns = [0.0, 0.4763]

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
