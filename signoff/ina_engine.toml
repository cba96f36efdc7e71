include = "signoff/ina_engine.limits.toml"
design = "designs/ina_engine.json"
patience = 3

[files]
synth = "build/ina_engine/1_synth.v"
def = "build/ina_engine/6_final.def"
gds = "build/ina_engine/6_final.gds"

# The SRAM is timed by the kit's view. Power and IR take a copy made by
# make sram-power-view without the view's placeholder clock energy, and the
# limits add the specification's power for each instance.
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64_power.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

[[macro]]
name = "ina_lane"
lef = "build/ina_lane/views/ina_lane.lef"
gds = "build/ina_lane/6_final.gds"
lib = { slow = "build/ina_lane/views/ina_lane_ss.lib", typical = "build/ina_lane/views/ina_lane_tt.lib", fast = "build/ina_lane/views/ina_lane_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ina_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ina_engine.shift.sdc"]

# In functional mode the scan ports carry no data, but the constraints still give
# them the budgets of the pipe interface (the plan, section Boundary budgets)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.230]
output_ns = [0.0, 0.225]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout"
