# Revision A of the block, hardened flat
include = "signoff/octa.limits.toml"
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

[[mode]]
name = "shift"
sdc = ["constraints/octa_shift.sdc"]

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

# macro pins
[[timing.macro_pin]]
name = ["u_mem.*.u_macro/addr0*", "u_mem.*.u_macro/addr1*", "u_mem.*.u_macro/wmask0*"]
reason = "the SRAM's view limits its address and mask pins to 0.04 ns, which no cell of the library meets; they are held to the SDC's transition limit, and the flow repairs them to the 0.5 ns default of its run-time copy of the view"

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
reason = "held data of a copy, loaded only while its sending side is out of reset and no copy is in flight, and captured after the synchronized request"

# Feed points of the chip top at the ends of every met5 strap, printed by flow/octa/feed_points.tcl from the
# power grid database; rerun it whenever the floorplan or the grid changes.
[power]
sources.VPWR = [["met5", 6.06, 1134.74], ["met5", 6.06, 224.90], ["met5", 6.06, 376.54], ["met5", 6.06, 528.18], ["met5", 6.06, 679.82], ["met5", 6.06, 73.26], ["met5", 6.06, 831.46], ["met5", 6.06, 983.10], ["met5", 6096.30, 1134.74], ["met5", 6096.30, 224.90], ["met5", 6096.30, 376.54], ["met5", 6096.30, 528.18], ["met5", 6096.30, 679.82], ["met5", 6096.30, 73.26], ["met5", 6096.30, 831.46], ["met5", 6096.30, 983.10]]
sources.VGND = [["met5", 6.06, 1150.74], ["met5", 6.06, 240.90], ["met5", 6.06, 392.54], ["met5", 6.06, 544.18], ["met5", 6.06, 695.82], ["met5", 6.06, 847.46], ["met5", 6.06, 89.26], ["met5", 6.06, 999.10], ["met5", 6096.30, 1150.74], ["met5", 6096.30, 240.90], ["met5", 6096.30, 392.54], ["met5", 6096.30, 544.18], ["met5", 6096.30, 695.82], ["met5", 6096.30, 847.46], ["met5", 6096.30, 89.26], ["met5", 6096.30, 999.10]]
