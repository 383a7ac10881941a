# Stall revision: the ECO on the base's routed layout
include = "signoff/canopy_tse.limits.toml"
name = "canopy_tse_eco"
# make eco_src writes this from design.json and the patches in eco/, pointing at the patched RTL and bench.
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/canopy_tse.v"
def = "build/eco/final/canopy_tse.def"
gds = "build/eco/final/canopy_tse.gds"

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

# The stall revision reads the multiplexer hold, so it needs its budget in func too: the multiplexer's own
# output budget, as the SDC gives it.
[[timing.port]]
name = ["mux_hold*"]
modes = ["func"]
input_ns = [0.0, 0.3]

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
from = ["u_bridge.ack", "u_bridge.ack_tag", "u_bridge.req", "u_bridge.req_tag"]
reason = "four-phase request and acknowledge with a transfer tag, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ack_err", "u_bridge.ack_rdata"]
to = ["u_regfile.rdata_q", "u_regfile.slverr_q"]
reason = "the core half loads the answer only at the edge at which it raises the acknowledge, and no reset clears it, so it stays stable until the request has fallen and a later request is answered; the APB half takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_wdata", "u_bridge.hold_addr"]
to = ["u_bridge.write_q", "u_bridge.wdata_q", "u_bridge.addr_q", "u_bridge.lane_q", "u_bridge.lane_req"]
reason = "the APB half holds address, data and direction stable while its request is high; the core half takes them only on the synchronized request"

# What the ECO keeps from the base
[frozen]
start = "build/flow/route.def"
keep = ["clock_tree", "pins", "outline"]
except = ["*u_gen.hold_q*", "*u_gen.pending*", "*u_gen.overrun*", "*u_gen.swap_requested*"]
reason = "each lane's new hold register is a scan flop on an existing leaf of the clock tree, and the frame-pulse, overrun and swap-request flags move from the gated G0 clock to a leaf of clk, because they must take pulses and requests at held edges"

# Size of the ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 1500
