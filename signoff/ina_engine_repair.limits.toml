# Appleby-INA top level with the reset and crossing repairs: the specification's limits, as the top level
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 2.0

[[timing.clock]]
name = "pipe_clk"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "in_hdr_ready"
modes = ["func"]
output_ns = [0.0, 0.225]

[[timing.port]]
name = "in_slice*"
modes = ["func"]
input_ns = [0.0, 0.230]

[[timing.port]]
name = "in_hdr*"
modes = ["func"]
input_ns = [0.0, 0.260]

[[timing.port]]
name = "out_slice*"
modes = ["func"]
output_ns = [0.0, 0.225]

[[timing.port]]
name = "out_disp*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_throughput_gbps"
min = 6400

[[goal]]
figure = "bench_latency_cycles"
max = 9

# Outline from the partitions at 63% starting utilization, channels of at
# most 12 um and the spine, at about six times as wide as tall
[[goal]]
figure = "die_area_um2"
max = 95000

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 5.5
max = 6.5
