# Appleby-INA lane partition with spare cells: the specification's limits, as the lane partition
kind = "block"
kit = "asap7"
# Planned size from the first synthesis at FOLD_LANES = 16 (15,958 cells),
# which the ceiling doubles
cells = 32000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "pipe_clk"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[power]
macro_mw.fakeregfile_128x64 = 2.5
