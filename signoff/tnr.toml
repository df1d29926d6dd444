# Causeway-TNR sign-off

include = "signoff/tnr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tnr.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets left to the implementation
# The scan ports carry no function in func mode and keep the share of the other ports on their
# chain's clock. In shift mode the tester drives and strobes the scan ports half a period from the
# shift edge, and the other ports keep their functional share of 40%.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Macros
# The kit's views serve for layout and timing. The kit's models of the 64x28 RAM and the register
# file are unusable, so every macro simulates from a model of the project's own.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken only by the two-flop tnr_reset_sync of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "while shifting, scan_en holds every flop on its scan input and the reset pins reach no flop"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

[power]
workload = "workload"
