# octa: fill, final database, DEF and netlist
source [file join flow octa setup.tcl]

set ::clock_tree_built 1
load_stage fix

# Plain fill only: decap cells placed after routing can break spacing to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

save_stage final
write_def [file join $::build final.def]
write_verilog [file join $::build final.v]
