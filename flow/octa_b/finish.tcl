# octa revision B: fill and final database of the routed ECO after its fix step
source [file join flow octa setup.tcl]

set out $::env(OUT_DIR)
read_db [file join $out fix.odb]

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db [file join $out final.odb]
write_def [file join $out final.def]
write_verilog [file join $out final.v]
