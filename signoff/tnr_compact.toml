# Causeway-TNR release 1.5: the compact derivative
#
# Release 1.4's function with the table lock in the RTL: ECO 02's patched copy of the
# power-recovered grade with the derivative's own patches after ECO 02's (make compact-src),
# synthesized, and laid out anew by the shared stage
# scripts in a smaller outline with the derivative's own floorplan, placement and spare settings
# (grades/compact/settings.tcl). Equivalence is judged against the copy's own synthesized netlist.

include = "signoff/tnr_compact.limits.toml"
name = "tnr_compact"
design = "$build/compact/src/design.json"

# A run on another build folder names it with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/compact/synth/tnr.v"
def = "$build/compact/layout/8_final.def"
gds = "$build/compact/layout/tnr.gds"

# Modes
[[mode]]
name = "func"
sdc = ["$build/compact/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/compact/src/constraints/shift.sdc"]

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
model = ["$build/compact/src/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["$build/compact/src/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["$build/compact/src/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$build/compact/src/models/fakeregfile_128x64.v"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken only by the two-flop tnr_reset_sync of its own clock"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset.sync_stage2_q"]
reason = "the synchronized cfg_clk reset, taken into clk by a two-flop synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.crossing_rst_n_q", "u_regs.snap_handshake_req_q", "u_regs.table_handshake_ack_q", "u_regs.snap_handshake_ack_q", "u_regs.table_handshake_req_q"]
reason = "the stretched clk reset and the four-phase request and acknowledge levels of the snapshot and table handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_hold_enable_q", "u_regs.snap_hold_rows_q"]
to = ["u_regs.snap_enable", "u_regs.snap_rows"]
reason = "snapshot held in cfg_clk from its acknowledge until the request falls, taken when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_write_q", "u_regs.request_wdata_q", "u_regs.table_index_q", "u_regs.table_select_q", "u_regs.table_single_q"]
reason = "table request, with the index and its TABLE and SINGLE fields, held in cfg_clk until its acknowledge, read while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata_q", "u_regs.response_err_q", "u_regs.response_idle_q", "u_regs.response_busy_q", "u_regs.response_underruns_q"]
to = ["u_regs.reg_rdata", "u_regs.reg_err", "u_regs.status_idle_q", "u_regs.status_busy_q", "u_regs.underruns_q"]
reason = "answer and status held in clk while the table acknowledge is high, taken when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_status_idle_q", "u_regs.snap_status_busy_q", "u_regs.snap_status_underruns_q"]
to = ["u_regs.status_idle_q", "u_regs.status_busy_q", "u_regs.underruns_q"]
reason = "status held in clk while the snapshot acknowledge is high, taken when the synchronized acknowledge rises"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

[power]
workload = "workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["cur_tlast", "ref_tlast", "ref_tdata[60]", "ref_tdata[61]", "ref_tdata[62]", "ref_tdata[63]"]
reason = "rows are counted against the stripe's ROWS snapshot, so tlast is not read, and bits 63:60 of a reference beat carry no sample"

# Release 1.0's final database holds the ports and their order along the edges
[frozen]
start = "$build/layout/8_final.def"
keep = ["ports", "pin_order"]
reason = "the derivative keeps release 1.0's ports, edges and pin order for the chip's wiring; its outline is a fifth smaller, so pin places, macros, cells and spares are placed anew"
