# octa: hand-off views of a final database (VIEW_DATABASE) at one corner and in one mode, into VIEW_DIR
source [file join flow octa setup.tcl]

set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
file mkdir $views

set ::corners [dict filter $::corners key $corner]
read_kit_liberty $::sram_lib
read_db $::env(VIEW_DATABASE)

# parasitics from the kit's extraction rules of the corner
# The shift session reads the slow corner's SPEF of the functional session instead of extracting again.
set spef [file join $views octa_$corner.spef]
if {$mode eq "func"} {
    set flavour [lindex [dict get $::corners $corner] 1]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $::rc_dir rules.openrcx.sky130A.$flavour.calibre]
    write_spef $spef
}
read_spef -corner $corner $spef

# Constraints go in after the parasitics, so that the port budgets take their reference register from the
# extracted clock tree. B's limits come from OCTA_REVISION, which the SDC reads.
set ::sdc_file constraints/octa_$mode.sdc
read_constraints

# constraints of the mode, at the slow corner
if {$corner eq $::slow_corner} {
    write_sdc -no_timestamp [file join $views octa_$mode.sdc]
}

# Liberty of the corner, then the abstract and the netlist once
# Ideal edges at the clock ports: write_timing_model would count the SDC's driving cell into every arc.
if {$mode eq "func"} {
    set_input_transition 0 [get_ports {clk_pix clk_reg}]
    write_timing_model -library_name octa_$corner [file join $views octa_$corner.lib]
    if {$corner eq $::slow_corner} {
        write_abstract_lef -bloat_occupied_layers [file join $views octa.lef]
        write_verilog [file join $views octa.v]
    }
}
