# Revision B: the hold and transition ECO of revision A; until the ECO exists it reads A's files
include = "signoff/octa_b.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/octa/synth.v"
odb = "build/octa/final.odb"
gds = "build/octa/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/octa_func.sdc"]
vars = { OCTA_REVISION = "B" }

[[mode]]
name = "shift"
sdc = ["constraints/octa_shift.sdc"]
vars = { OCTA_REVISION = "B" }

# macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["model/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after synthesis"

# register port
[[allow]]
what = "unread_input"
names = ["reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "the register port is 16 bits wide and its widest field, the 9-bit signed centre limits, takes bits 0 to 8; the upper bits of a write are ignored"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.copy_req", "u_regs.register_ready", "u_regs.status_ack", "u_settings.copy_ack", "u_settings.pixel_ready", "u_settings.status_req"]
reason = "four-phase request and acknowledge of the settings and status copies, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.copy_data", "u_settings.status_data"]
reason = "held data of a copy, loaded only while no copy is in flight and captured after the synchronized request"

# Feed points of the chip top at the ends of every met5 strap, printed by flow/octa/feed_points.tcl from the
# power grid database; rerun it whenever the floorplan or the grid changes.
[power]
sources.VPWR = [["met5", 4638.56, 45.45], ["met5", 4638.56, 767.97], ["met5", 4638.56, 799.08], ["met5", 4638.56, 96.13], ["met5", 6.06, 45.45], ["met5", 6.06, 767.97], ["met5", 6.06, 799.08], ["met5", 6.06, 96.13]]
sources.VGND = [["met5", 4638.56, 51.85], ["met5", 4638.56, 771.37], ["met5", 4638.56, 805.48], ["met5", 4638.56, 92.73], ["met5", 6.06, 51.85], ["met5", 6.06, 771.37], ["met5", 6.06, 805.48], ["met5", 6.06, 92.73]]
