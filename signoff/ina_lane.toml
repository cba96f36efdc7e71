include = "signoff/ina_lane.limits.toml"
design = "designs/ina_lane.json"

[files]
synth = "build/ina_lane/1_synth.v"
def = "build/ina_lane/6_final.def"
gds = "build/ina_lane/6_final.gds"

# The SRAM is timed by the kit's view. Power and IR take a copy made by
# make sram-power-view without the view's placeholder clock energy, and the
# limits add the specification's power for each instance.
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64_power.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ina_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ina_lane.shift.sdc"]

# Port budgets of the partition, written once for all eight placements
# (the plan, section Boundary budgets)
[[timing.port]]
name = "in_slice*"
input_ns = [0.0, 0.290]

[[timing.port]]
name = "out_slice*"
output_ns = [0.0, 0.285]

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lock-up latch, transparent while the clock is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout"
