# Whydah-OCTA, functional mode

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clk_pix
create_clock -name clk_pix -period 12.019 [get_ports clk_pix]

# clk_reg
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

# all clocks
set_clock_uncertainty -setup 0.36 [all_clocks]
# Revision B sits on a longer clock branch of the chip top and is held to a tighter transition limit.
set revision_b [expr {[info exists ::env(OCTA_REVISION)] && $::env(OCTA_REVISION) eq "B"}]
set_clock_uncertainty -hold [expr {$revision_b ? 0.06 : 0.04}] [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Functional mode holds both test controls low (clock gates follow their enables, macros selectable).
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_outputs]

# limits
# The macros' own default of 0.5 ns binds their pins through the run-time Liberty copy.
set_max_transition [expr {$revision_b ? 0.8 : 1.2}] [current_design]

source /opt/signoff/sdc.tcl
set pixel_outside [at_mean_arrival clk_pix]
set register_outside [at_mean_arrival clk_reg]

# current stream, north
set current_inputs [get_ports {cur_data[*] cur_valid cur_sol cur_sob}]
set_input_delay {*}$pixel_outside -max 5.4 $current_inputs
set_input_delay {*}$pixel_outside -min 0.0 $current_inputs

# reference stream, south
set reference_inputs [get_ports {ref_data[*] ref_valid ref_sol ref_sob}]
set_input_delay {*}$pixel_outside -max 6.0 $reference_inputs
set_input_delay {*}$pixel_outside -min 0.0 $reference_inputs

# results, south
set result_outputs [get_ports {res_data[*] res_valid res_sol res_sob res_shift}]
set_output_delay {*}$pixel_outside -max 4.8 $result_outputs
set_output_delay {*}$pixel_outside -min 0.0 $result_outputs

# register port, west
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_outside -max 16.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 16.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# scan ports, west (chain 7 on clk_reg)
set pixel_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel_outside -max [expr {0.4 * 12.019}] $pixel_scan_inputs
set_input_delay {*}$pixel_outside -min 0.0 $pixel_scan_inputs
set_output_delay {*}$pixel_outside -max [expr {0.4 * 12.019}] $pixel_scan_outputs
set_output_delay {*}$pixel_outside -min 0.0 $pixel_scan_outputs
set_input_delay {*}$register_outside -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[7]}]

# resets, west
set reset_inputs [get_ports {rst_pix_n rst_reg_n}]
# Each reset takes its own clock at the port only to be a timed start point; the bound below limits it, not a budget.
set_input_delay {*}$pixel_outside 0.0 [get_ports rst_pix_n]
set_input_delay {*}$register_outside 0.0 [get_ports rst_reg_n]
# Resets assert asynchronously into both domains, so assertion is bounded to one pixel period instead of timed to a clock.
set_max_delay 12.0 -ignore_clock_latency -from $reset_inputs
# Release is re-timed by each domain's two-flop synchronizer, so the raw port has no hold requirement.
set_false_path -hold -from $reset_inputs

# clk_pix and clk_reg crossings
# Settings and status cross as held data behind synchronized handshakes, so each path is bounded to one pixel period.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_reg]
# Same bound for the register side into the pixel side.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_pix]
# Held data is stable for several cycles of both clocks around the capture, so crossings have no hold check.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]
# Same for the register side into the pixel side.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]
