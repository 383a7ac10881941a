# Metal revision of the four-lane derivative: the metal-only ECO on the derivative's routed layout
include = "signoff/canopy_tse_x4.limits.toml"
name = "canopy_tse_x4_metal"
design = "build/x4_metal/src/design_x4.json"
patience = 3

[files]
synth = "build/x4_metal/synth/canopy_tse_x4.v"
def = "build/x4_metal/final/canopy_tse_x4.def"
gds = "build/x4_metal/final/canopy_tse_x4.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan pins carry no functional data, but every port needs a budget in every
# mode. They take the budgets of their neighbours.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.3]

# In shift every port keeps the budget that it has in func.
[[timing.port]]
name = ["gen_*"]
modes = ["shift"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["chk_*"]
modes = ["shift"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = ["frame_pulse"]
modes = ["shift"]
input_ns = [0.0, 0.27]

[[timing.port]]
name = ["mux_hold*"]
modes = ["shift"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.3]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin feeds only the first of two synchronizer stages in every domain that it resets, and the logic takes its reset from the second"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer's output inactive, so no reset reaches a register while the chains shift"

# Bridge between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tse.u_bridge.ack", "u_tse.u_bridge.ack_tag", "u_tse.u_bridge.req", "u_tse.u_bridge.req_tag"]
reason = "four-phase request and acknowledge with a transfer tag, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_tse.u_bridge.ack_err", "u_tse.u_bridge.ack_rdata"]
to = ["u_tse.u_regfile.rdata_q", "u_tse.u_regfile.slverr_q"]
reason = "the core half loads the answer only at the edge at which it raises the acknowledge, and no reset clears it, so it stays stable until the request has fallen and a later request is answered; the APB half takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_tse.u_bridge.hold_write", "u_tse.u_bridge.hold_wdata", "u_tse.u_bridge.hold_addr"]
to = ["u_tse.u_bridge.write_q", "u_tse.u_bridge.wdata_q", "u_tse.u_bridge.addr_q", "u_tse.u_bridge.lane_q", "u_tse.u_bridge.lane_req"]
reason = "the APB half holds address, data and direction stable while its request is high; the core half takes them only on the synchronized request"

[[allow]]
what = "unread_input"
names = ["mux_hold"]
reason = "the base revision ignores the multiplexer hold, which the stall revision's ECO reads"

# What the metal revision keeps from the derivative
# make x4_metal patches the derivative's routed database in build/x4, whose final DEF is the start.
[frozen]
start = "build/x4/final/canopy_tse_x4.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]

# Size of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
