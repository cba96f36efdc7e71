# Appleby-INA lane partition, 1.75 GHz grade: the specification's limits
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
period_ns = 0.5714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[power]
# 2.5 mW at 1.5625 GHz, scaled with the clock
macro_mw.fakeregfile_128x64 = 2.8

# Drop-in for the 1.0 partition: the same outline
[[goal]]
figure = "die_width_um"
min = 77.7
max = 77.8

[[goal]]
figure = "die_height_um"
min = 103.1
max = 103.2
