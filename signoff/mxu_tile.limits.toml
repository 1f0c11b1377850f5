# Rodna-MXU MAC tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                     # a ceiling at twice the planned 26,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.0                 # the tile's share of the 2.5% per rail; the top has 1.5%

[routing]
top_layer = "M6"                  # tiles route M1 to M6; M7 over the tiles belongs to the top
top_supply_layer = "M6"           # the grid stays below M7 too, which the top routes over the tiles

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.01725               # 983.04 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Outline frozen at RTL freeze: a square tile of 68.040 um a side (4,629.44 um2)
[[goal]]
figure = "die_area_um2"
max = 4630
