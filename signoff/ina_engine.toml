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

# Supply bumps of the assumed bump grid (the plan, section Power): a 16 um
# pad on every M9 strap, VDD a quarter of the height up and VSS three
# quarters up, each fed at three points along its strap under the pad
[power]
sources.VDD = [
    ["M9", 32.4, 20.73], ["M9", 32.4, 26.73], ["M9", 32.4, 32.73], ["M9", 75.6, 20.73], ["M9", 75.6, 26.73], ["M9", 75.6, 32.73],
    ["M9", 118.8, 20.73], ["M9", 118.8, 26.73], ["M9", 118.8, 32.73], ["M9", 162.0, 20.73], ["M9", 162.0, 26.73], ["M9", 162.0, 32.73],
    ["M9", 205.2, 20.73], ["M9", 205.2, 26.73], ["M9", 205.2, 32.73], ["M9", 248.4, 20.73], ["M9", 248.4, 26.73], ["M9", 248.4, 32.73],
    ["M9", 291.6, 20.73], ["M9", 291.6, 26.73], ["M9", 291.6, 32.73], ["M9", 334.8, 20.73], ["M9", 334.8, 26.73], ["M9", 334.8, 32.73],
    ["M9", 378.0, 20.73], ["M9", 378.0, 26.73], ["M9", 378.0, 32.73], ["M9", 421.2, 20.73], ["M9", 421.2, 26.73], ["M9", 421.2, 32.73],
    ["M9", 464.4, 20.73], ["M9", 464.4, 26.73], ["M9", 464.4, 32.73], ["M9", 507.6, 20.73], ["M9", 507.6, 26.73], ["M9", 507.6, 32.73],
    ["M9", 550.8, 20.73], ["M9", 550.8, 26.73], ["M9", 550.8, 32.73], ["M9", 594.0, 20.73], ["M9", 594.0, 26.73], ["M9", 594.0, 32.73],
    ["M9", 637.2, 20.73], ["M9", 637.2, 26.73], ["M9", 637.2, 32.73], ["M9", 680.4, 20.73], ["M9", 680.4, 26.73], ["M9", 680.4, 32.73],
    ["M9", 723.6, 20.73], ["M9", 723.6, 26.73], ["M9", 723.6, 32.73], ["M9", 766.8, 20.73], ["M9", 766.8, 26.73], ["M9", 766.8, 32.73],
    ["M9", 810.0, 20.73], ["M9", 810.0, 26.73], ["M9", 810.0, 32.73], ["M9", 853.2, 20.73], ["M9", 853.2, 26.73], ["M9", 853.2, 32.73],
]
sources.VSS = [
    ["M9", 10.8, 74.19], ["M9", 10.8, 80.19], ["M9", 10.8, 86.19], ["M9", 54.0, 74.19], ["M9", 54.0, 80.19], ["M9", 54.0, 86.19],
    ["M9", 97.2, 74.19], ["M9", 97.2, 80.19], ["M9", 97.2, 86.19], ["M9", 140.4, 74.19], ["M9", 140.4, 80.19], ["M9", 140.4, 86.19],
    ["M9", 183.6, 74.19], ["M9", 183.6, 80.19], ["M9", 183.6, 86.19], ["M9", 226.8, 74.19], ["M9", 226.8, 80.19], ["M9", 226.8, 86.19],
    ["M9", 270.0, 74.19], ["M9", 270.0, 80.19], ["M9", 270.0, 86.19], ["M9", 313.2, 74.19], ["M9", 313.2, 80.19], ["M9", 313.2, 86.19],
    ["M9", 356.4, 74.19], ["M9", 356.4, 80.19], ["M9", 356.4, 86.19], ["M9", 399.6, 74.19], ["M9", 399.6, 80.19], ["M9", 399.6, 86.19],
    ["M9", 442.8, 74.19], ["M9", 442.8, 80.19], ["M9", 442.8, 86.19], ["M9", 486.0, 74.19], ["M9", 486.0, 80.19], ["M9", 486.0, 86.19],
    ["M9", 529.2, 74.19], ["M9", 529.2, 80.19], ["M9", 529.2, 86.19], ["M9", 572.4, 74.19], ["M9", 572.4, 80.19], ["M9", 572.4, 86.19],
    ["M9", 615.6, 74.19], ["M9", 615.6, 80.19], ["M9", 615.6, 86.19], ["M9", 658.8, 74.19], ["M9", 658.8, 80.19], ["M9", 658.8, 86.19],
    ["M9", 702.0, 74.19], ["M9", 702.0, 80.19], ["M9", 702.0, 86.19], ["M9", 745.2, 74.19], ["M9", 745.2, 80.19], ["M9", 745.2, 86.19],
    ["M9", 788.4, 74.19], ["M9", 788.4, 80.19], ["M9", 788.4, 86.19], ["M9", 831.6, 74.19], ["M9", 831.6, 80.19], ["M9", 831.6, 86.19],
    ["M9", 874.8, 74.19], ["M9", 874.8, 80.19], ["M9", 874.8, 86.19],
]

# Crossings between pipe_clk and fabric_clk (the plan, section Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_cfg_receive.cfg_ack", "u_spine.u_cmd_receive.cmd_ack", "u_spine.u_regs.u_cfg_send.cfg_req", "u_spine.u_regs.u_cmd_send.cmd_req", "u_spine.u_regs.u_stat_receive.stat_ack", "u_spine.u_stat_send.stat_req"]
reason = "request and acknowledge of the four-phase handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_spine.u_regs.u_reset_sync.stage1", "u_spine.u_regs.u_reset_sync.stage2"]
modes = ["func"]
reason = "the register reset asserts asynchronously and is released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["pipe_rst_n"]
to = ["u_spine.u_pipe_reset.stage1", "u_spine.u_pipe_reset.stage2"]
modes = ["func"]
reason = "the pipe reset asserts asynchronously and is released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_regs.u_cfg_send.cfg_data", "u_spine.u_regs.u_cfg_send.cfg_index", "u_spine.u_regs.u_cmd_send.cmd_slot", "u_spine.u_regs.u_cmd_send.cmd_pass", "u_spine.u_regs.u_cmd_send.cmd_op"]
reason = "configuration and command payload, held while its request crosses and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_cmd_receive.cmd_counter", "u_spine.u_cmd_receive.cmd_bitmap", "u_spine.u_stat_send.stat_data"]
reason = "returned counters, slot bitmap and status, held while the acknowledge or request crosses and loaded on the synchronized edge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane0.scan_in", "u_lane4.scan_in"]
reason = "the scan inputs carry data only in shift mode. In functional mode scan_en is held low, so every scan flop takes its functional input"
