# octa: hand-off views of the final database at one corner (VIEW_CORNER)
source [file join flow octa setup.tcl]

set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
load_stage final [list $corner]
set views [file join $::build views]
file mkdir $views

# parasitics from the kit's extraction rules of the corner
set flavour [lindex [dict get $::corners $corner] 1]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::rc_dir rules.openrcx.sky130A.$flavour.calibre]
write_spef [file join $views octa_$corner.spef]
read_spef -corner $corner [file join $views octa_$corner.spef]

# Ideal edges at the clock ports: write_timing_model would count the SDC's driving cell into every arc.
set_input_transition 0 [get_ports {clk_pix clk_reg}]
write_timing_model -library_name octa_$corner [file join $views octa_$corner.lib]

# abstract, netlist and constraints once, with the slow corner
if {$corner eq $::slow_corner} {
    write_abstract_lef -bloat_occupied_layers [file join $views octa.lef]
    write_verilog [file join $views octa.v]
    write_sdc -no_timestamp [file join $views octa.sdc]
}
