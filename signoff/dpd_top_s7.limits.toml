# dpd_top_s7: the partition laid out as a strip of about 7:1, 16 copies of dpd_tile_s7 with control and four SRAMs at the west end
kind = "block"
kit = "asap7"
cells = 26000                  # twice the specification's estimate of 13,000 cells at the top

[limits]
ir_drop_pct = 2.0              # the top grid's share of the 3% static drop per rail; the tile takes 1.0

[routing]
top_layer = "M7"               # the top routes on M7 above the tiles
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]               # 2 mW per SRAM macro for the static drop
fakeregfile_128x64 = 2.0
fakeram7_256x256 = 2.0
fakeram_256x64 = 2.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.83333            # compute clock, 1.2 GHz speed grade at SS 0.63 V 100 C (19.2 GS/s)
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0                # fabric clock, 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "code_in*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "code_out*"
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_codes_per_cycle"   # from the workload's line 'FIGURE codes_per_cycle N'
min = 16.0

[[goal]]
figure = "die_area_um2"            # the outline: 16 tiles at 58% starting utilisation with their channels and the top region, a strip of about 7:1 (about 876 x 125 um)
max = 112000.0
