# dpd_tile_s7: the same tile hardened at the outline of the 7:1 strip, placed 16 times in dpd_top_s7
kind = "block"
kit = "asap7"
cells = 52000                  # twice the specification's estimate of 26,000 cells per tile

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop per rail; the top's grid takes 2.0

[routing]
top_layer = "M6"               # tiles route on M1 to M6
top_supply_layer = "M6"        # M7 and above belong to the top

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

[[goal]]
figure = "die_area_um2"            # the tile's outline at 58% starting utilisation of its synthesized cells with scan flip-flops, about 45 x 108 um
max = 5000.0
