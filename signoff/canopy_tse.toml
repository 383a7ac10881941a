include = "signoff/canopy_tse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/canopy_tse.v"
def = "build/flow/final/canopy_tse.def"
gds = "build/flow/final/canopy_tse.gds"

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
reason = "each reset asserts at once and is released through a two-stage synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the resets are held inactive while the chains shift"
