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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each of the spine's scan chains ends in a lock-up latch, transparent while the clock is low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells SEQ from NONSEQ, and the register slave treats both alike, since every transfer is a single word"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout"

# Supply bumps of the assumed bump grid (the plan, section Power): 16 um pads
# every 21.6 um along the engine in two rows, a quarter and three quarters of
# the height up, VDD and VSS alternating along each row and from row to row.
# Each pad feeds the M9 straps of its net under it at four points.
[power]
sources.VDD = [
    ["M9", 8.10, 20.73], ["M9", 8.10, 24.73], ["M9", 8.10, 28.73], ["M9", 8.10, 32.73], ["M9", 29.70, 74.19],
    ["M9", 29.70, 78.19], ["M9", 29.70, 82.19], ["M9", 29.70, 86.19], ["M9", 51.30, 20.73], ["M9", 51.30, 24.73],
    ["M9", 51.30, 28.73], ["M9", 51.30, 32.73], ["M9", 72.90, 74.19], ["M9", 72.90, 78.19], ["M9", 72.90, 82.19],
    ["M9", 72.90, 86.19], ["M9", 94.50, 20.73], ["M9", 94.50, 24.73], ["M9", 94.50, 28.73], ["M9", 94.50, 32.73],
    ["M9", 116.10, 74.19], ["M9", 116.10, 78.19], ["M9", 116.10, 82.19], ["M9", 116.10, 86.19], ["M9", 137.70, 20.73],
    ["M9", 137.70, 24.73], ["M9", 137.70, 28.73], ["M9", 137.70, 32.73], ["M9", 159.30, 74.19], ["M9", 159.30, 78.19],
    ["M9", 159.30, 82.19], ["M9", 159.30, 86.19], ["M9", 180.90, 20.73], ["M9", 180.90, 24.73], ["M9", 180.90, 28.73],
    ["M9", 180.90, 32.73], ["M9", 202.50, 74.19], ["M9", 202.50, 78.19], ["M9", 202.50, 82.19], ["M9", 202.50, 86.19],
    ["M9", 224.10, 20.73], ["M9", 224.10, 24.73], ["M9", 224.10, 28.73], ["M9", 224.10, 32.73], ["M9", 245.70, 74.19],
    ["M9", 245.70, 78.19], ["M9", 245.70, 82.19], ["M9", 245.70, 86.19], ["M9", 267.30, 20.73], ["M9", 267.30, 24.73],
    ["M9", 267.30, 28.73], ["M9", 267.30, 32.73], ["M9", 288.90, 74.19], ["M9", 288.90, 78.19], ["M9", 288.90, 82.19],
    ["M9", 288.90, 86.19], ["M9", 310.50, 20.73], ["M9", 310.50, 24.73], ["M9", 310.50, 28.73], ["M9", 310.50, 32.73],
    ["M9", 332.10, 74.19], ["M9", 332.10, 78.19], ["M9", 332.10, 82.19], ["M9", 332.10, 86.19], ["M9", 353.70, 20.73],
    ["M9", 353.70, 24.73], ["M9", 353.70, 28.73], ["M9", 353.70, 32.73], ["M9", 375.30, 74.19], ["M9", 375.30, 78.19],
    ["M9", 375.30, 82.19], ["M9", 375.30, 86.19], ["M9", 396.90, 20.73], ["M9", 396.90, 24.73], ["M9", 396.90, 28.73],
    ["M9", 396.90, 32.73], ["M9", 418.50, 74.19], ["M9", 418.50, 78.19], ["M9", 418.50, 82.19], ["M9", 418.50, 86.19],
    ["M9", 440.10, 20.73], ["M9", 440.10, 24.73], ["M9", 440.10, 28.73], ["M9", 440.10, 32.73], ["M9", 461.70, 74.19],
    ["M9", 461.70, 78.19], ["M9", 461.70, 82.19], ["M9", 461.70, 86.19], ["M9", 483.30, 20.73], ["M9", 483.30, 24.73],
    ["M9", 483.30, 28.73], ["M9", 483.30, 32.73], ["M9", 504.90, 74.19], ["M9", 504.90, 78.19], ["M9", 504.90, 82.19],
    ["M9", 504.90, 86.19], ["M9", 526.50, 20.73], ["M9", 526.50, 24.73], ["M9", 526.50, 28.73], ["M9", 526.50, 32.73],
    ["M9", 548.10, 74.19], ["M9", 548.10, 78.19], ["M9", 548.10, 82.19], ["M9", 548.10, 86.19], ["M9", 569.70, 20.73],
    ["M9", 569.70, 24.73], ["M9", 569.70, 28.73], ["M9", 569.70, 32.73], ["M9", 591.30, 74.19], ["M9", 591.30, 78.19],
    ["M9", 591.30, 82.19], ["M9", 591.30, 86.19], ["M9", 612.90, 20.73], ["M9", 612.90, 24.73], ["M9", 612.90, 28.73],
    ["M9", 612.90, 32.73], ["M9", 634.50, 74.19], ["M9", 634.50, 78.19], ["M9", 634.50, 82.19], ["M9", 634.50, 86.19],
    ["M9", 656.10, 20.73], ["M9", 656.10, 24.73], ["M9", 656.10, 28.73], ["M9", 656.10, 32.73], ["M9", 677.70, 74.19],
    ["M9", 677.70, 78.19], ["M9", 677.70, 82.19], ["M9", 677.70, 86.19], ["M9", 699.30, 20.73], ["M9", 699.30, 24.73],
    ["M9", 699.30, 28.73], ["M9", 699.30, 32.73], ["M9", 720.90, 74.19], ["M9", 720.90, 78.19], ["M9", 720.90, 82.19],
    ["M9", 720.90, 86.19], ["M9", 742.50, 20.73], ["M9", 742.50, 24.73], ["M9", 742.50, 28.73], ["M9", 742.50, 32.73],
    ["M9", 764.10, 74.19], ["M9", 764.10, 78.19], ["M9", 764.10, 82.19], ["M9", 764.10, 86.19], ["M9", 785.70, 20.73],
    ["M9", 785.70, 24.73], ["M9", 785.70, 28.73], ["M9", 785.70, 32.73], ["M9", 807.30, 74.19], ["M9", 807.30, 78.19],
    ["M9", 807.30, 82.19], ["M9", 807.30, 86.19], ["M9", 828.90, 20.73], ["M9", 828.90, 24.73], ["M9", 828.90, 28.73],
    ["M9", 828.90, 32.73], ["M9", 850.50, 74.19], ["M9", 850.50, 78.19], ["M9", 850.50, 82.19], ["M9", 850.50, 86.19],
]
sources.VSS = [
    ["M9", 35.10, 20.73], ["M9", 35.10, 24.73], ["M9", 35.10, 28.73], ["M9", 35.10, 32.73], ["M9", 13.50, 74.19],
    ["M9", 13.50, 78.19], ["M9", 13.50, 82.19], ["M9", 13.50, 86.19], ["M9", 78.30, 20.73], ["M9", 78.30, 24.73],
    ["M9", 78.30, 28.73], ["M9", 78.30, 32.73], ["M9", 56.70, 74.19], ["M9", 56.70, 78.19], ["M9", 56.70, 82.19],
    ["M9", 56.70, 86.19], ["M9", 121.50, 20.73], ["M9", 121.50, 24.73], ["M9", 121.50, 28.73], ["M9", 121.50, 32.73],
    ["M9", 99.90, 74.19], ["M9", 99.90, 78.19], ["M9", 99.90, 82.19], ["M9", 99.90, 86.19], ["M9", 164.70, 20.73],
    ["M9", 164.70, 24.73], ["M9", 164.70, 28.73], ["M9", 164.70, 32.73], ["M9", 143.10, 74.19], ["M9", 143.10, 78.19],
    ["M9", 143.10, 82.19], ["M9", 143.10, 86.19], ["M9", 207.90, 20.73], ["M9", 207.90, 24.73], ["M9", 207.90, 28.73],
    ["M9", 207.90, 32.73], ["M9", 186.30, 74.19], ["M9", 186.30, 78.19], ["M9", 186.30, 82.19], ["M9", 186.30, 86.19],
    ["M9", 251.10, 20.73], ["M9", 251.10, 24.73], ["M9", 251.10, 28.73], ["M9", 251.10, 32.73], ["M9", 229.50, 74.19],
    ["M9", 229.50, 78.19], ["M9", 229.50, 82.19], ["M9", 229.50, 86.19], ["M9", 294.30, 20.73], ["M9", 294.30, 24.73],
    ["M9", 294.30, 28.73], ["M9", 294.30, 32.73], ["M9", 272.70, 74.19], ["M9", 272.70, 78.19], ["M9", 272.70, 82.19],
    ["M9", 272.70, 86.19], ["M9", 337.50, 20.73], ["M9", 337.50, 24.73], ["M9", 337.50, 28.73], ["M9", 337.50, 32.73],
    ["M9", 315.90, 74.19], ["M9", 315.90, 78.19], ["M9", 315.90, 82.19], ["M9", 315.90, 86.19], ["M9", 380.70, 20.73],
    ["M9", 380.70, 24.73], ["M9", 380.70, 28.73], ["M9", 380.70, 32.73], ["M9", 359.10, 74.19], ["M9", 359.10, 78.19],
    ["M9", 359.10, 82.19], ["M9", 359.10, 86.19], ["M9", 423.90, 20.73], ["M9", 423.90, 24.73], ["M9", 423.90, 28.73],
    ["M9", 423.90, 32.73], ["M9", 402.30, 74.19], ["M9", 402.30, 78.19], ["M9", 402.30, 82.19], ["M9", 402.30, 86.19],
    ["M9", 467.10, 20.73], ["M9", 467.10, 24.73], ["M9", 467.10, 28.73], ["M9", 467.10, 32.73], ["M9", 445.50, 74.19],
    ["M9", 445.50, 78.19], ["M9", 445.50, 82.19], ["M9", 445.50, 86.19], ["M9", 510.30, 20.73], ["M9", 510.30, 24.73],
    ["M9", 510.30, 28.73], ["M9", 510.30, 32.73], ["M9", 488.70, 74.19], ["M9", 488.70, 78.19], ["M9", 488.70, 82.19],
    ["M9", 488.70, 86.19], ["M9", 553.50, 20.73], ["M9", 553.50, 24.73], ["M9", 553.50, 28.73], ["M9", 553.50, 32.73],
    ["M9", 531.90, 74.19], ["M9", 531.90, 78.19], ["M9", 531.90, 82.19], ["M9", 531.90, 86.19], ["M9", 596.70, 20.73],
    ["M9", 596.70, 24.73], ["M9", 596.70, 28.73], ["M9", 596.70, 32.73], ["M9", 575.10, 74.19], ["M9", 575.10, 78.19],
    ["M9", 575.10, 82.19], ["M9", 575.10, 86.19], ["M9", 639.90, 20.73], ["M9", 639.90, 24.73], ["M9", 639.90, 28.73],
    ["M9", 639.90, 32.73], ["M9", 618.30, 74.19], ["M9", 618.30, 78.19], ["M9", 618.30, 82.19], ["M9", 618.30, 86.19],
    ["M9", 683.10, 20.73], ["M9", 683.10, 24.73], ["M9", 683.10, 28.73], ["M9", 683.10, 32.73], ["M9", 661.50, 74.19],
    ["M9", 661.50, 78.19], ["M9", 661.50, 82.19], ["M9", 661.50, 86.19], ["M9", 726.30, 20.73], ["M9", 726.30, 24.73],
    ["M9", 726.30, 28.73], ["M9", 726.30, 32.73], ["M9", 704.70, 74.19], ["M9", 704.70, 78.19], ["M9", 704.70, 82.19],
    ["M9", 704.70, 86.19], ["M9", 769.50, 20.73], ["M9", 769.50, 24.73], ["M9", 769.50, 28.73], ["M9", 769.50, 32.73],
    ["M9", 747.90, 74.19], ["M9", 747.90, 78.19], ["M9", 747.90, 82.19], ["M9", 747.90, 86.19], ["M9", 812.70, 20.73],
    ["M9", 812.70, 24.73], ["M9", 812.70, 28.73], ["M9", 812.70, 32.73], ["M9", 791.10, 74.19], ["M9", 791.10, 78.19],
    ["M9", 791.10, 82.19], ["M9", 791.10, 86.19], ["M9", 855.90, 20.73], ["M9", 855.90, 24.73], ["M9", 855.90, 28.73],
    ["M9", 855.90, 32.73], ["M9", 834.30, 74.19], ["M9", 834.30, 78.19], ["M9", 834.30, 82.19], ["M9", 834.30, 86.19],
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
