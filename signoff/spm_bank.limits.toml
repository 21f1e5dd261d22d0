kind = "block"
kit = "asap7"
cells = 132000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.814
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_256x32 = 1.5
fakeram7_128x64 = 1.5
fakeram7_64x256 = 4.0
