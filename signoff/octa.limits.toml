# Whydah-OCTA, revision A: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 76000                      # twice the planned 38,000; synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # power on met4 and met5

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }   # each SRAM taken at 5 mW

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]
max_slew_ns = 1.2                  # revision A transition limit on all core nets
max_delay_ns = 12.0                # bound on any crossing or asynchronous input: one pixel-clock period

# clocks by mode
[[timing.clock]]
name = ["clk_pix"]
modes = ["func"]
period_ns = 12.019                 # 83.2 MHz
uncertainty_ns = [0.04, 0.36]
[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.04, 0.36]
[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.04, 0.36]
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0                   # scan shift, 20 MHz
uncertainty_ns = [0.04, 0.36]

# port budgets by interface, functional mode
[[timing.port]]
name = ["cur_*"]
modes = ["func"]
input_ns = [0.0, 5.4]              # north current stream
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 6.0]              # south reference stream
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 4.8]             # south results
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]             # register port
output_ns = [0.0, 16.0]

# every other port and mode, and the drivers and loads of all ports
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# throughput: one pixel per cycle, 1,040 cycles per A-line
[[goal]]
figure = "bench_cycles_per_aline"
max = 1040

# ten 512x32 SRAMs of 683.1 x 416.54 um
[[goal]]
figure = "macro_area_um2"
min = 2845000

# outline fixed at RTL freeze: 6,102.30 x 1,223.56 um, from 45% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7466531

# power and cell area, at least 10% under the release 1.1 figures of revision A (172.94 mW, 511,720 um2)
[[goal]]
figure = "power_mw"
max = 155.0
[[goal]]
figure = "cell_area_um2"
max = 460000
