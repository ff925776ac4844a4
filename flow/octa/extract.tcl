# octa: parasitics of a detailed-routed stage (EXTRACT_STAGE) at one corner (VIEW_CORNER), and its figures there
source [file join flow octa setup.tcl]
source [file join flow lib eco.tcl]

set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set stage $::env(EXTRACT_STAGE)
load_stage $stage [list $corner]
set folder [file join $::stage_dir ${stage}_spef]
file mkdir $folder

set flavour [lindex [dict get $::corners $corner] 1]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::rc_dir rules.openrcx.sky130A.$flavour.calibre]
write_spef [file join $folder $corner.spef]

read_spef -corner $corner [file join $folder $corner.spef]
report_route_figures "$stage:extracted" [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 1.2}]
