include = "signoff/dpd_top.limits.toml"
design = "designs/dpd_top.json"
patience = 3

[files]
synth = "build/dpd_top/synth/dpd_top.v"
def = "build/dpd_top/final/dpd_top.def"
gds = "build/dpd_top/final/dpd_top.gds"

[[macro]]
name = "dpd_tile"
lef = "build/dpd_tile/views/dpd_tile.lef"
gds = "build/dpd_tile/final/dpd_tile.gds"
lib = { slow = "build/dpd_tile/views/dpd_tile_SS.lib", typical = "build/dpd_tile/views/dpd_tile_TT.lib", fast = "build/dpd_tile/views/dpd_tile_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dpd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

[[timing.port]]
name = "frame_strobe"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0
