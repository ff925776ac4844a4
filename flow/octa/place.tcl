# octa: global placement, repair, detailed placement, placed timing
source [file join flow octa setup.tcl]
# Placement repairs and reports at the slow corner alone: at 40,000 cells each loaded corner adds about half an
# hour to repair_design, and hold is not judged before the clock tree.
load_stage pdn $::slow_corner

set_routing_layers -signal met1-met4 -clock met3-met4

# The functional SDC holds the test controls constant, and repair_design leaves constant nets alone, so scan_en
# would reach 6,000 flops unbuffered. They are freed here, as they switch in shift mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Delay cells are left to hold repair: the resizer would otherwise take them as the smallest buffers.
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# ports
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# ties next to their loads, placed with them
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

source [file join flow octa anchor_flops.tcl]

# Density 0.4 lets each unit gather near its pins and macros instead of spreading over the whole strip. Denser
# clusters at the reference pins and at the current macros' port 0 overflowed their met1 and met3 tracks (0.6 and
# 0.5 left 8,381 and 3,680 tracks). The routing-layer adjustments are set only before global routing: the placer
# reads them too and would inflate every cell. One timing-driven reweighting, late in the spreading, because each
# runs a full virtual repair_design.
global_placement -timing_driven -density 0.4 -timing_driven_net_reweight_overflow {30}

# The wrapper flops are held only through global placement: repair may upsize them, and legalization must then be
# free to move them by a few sites.
foreach flop $anchored_flops {
    $flop setPlacementStatus PLACED
}
save_stage global_place

# repair
estimate_parasitics -placement
# A 33% slew margin repairs data nets to 0.8 ns, the transition limit of revision B, which cannot touch most of them.
repair_design -slew_margin 33 -cap_margin 10
# Nets whose driver is a constant of the netlist itself are left alone by repair_design; over B's 0.8 ns their
# loads take ties of their own (kit.tcl). The test controls are still free here.
tie_constant_loads 0.8

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
# repair buffers and ties join the supply nets
global_connect

save_stage place
write_def [file join $::build place.def]

# placed timing at the slow corner, in functional mode again
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
report_stage_timing place $::slow_corner [file join $::build place_timing.rpt]
report_design_area
set channel [open [file join $::build place_area.rpt] w]
puts $channel [format "std_cell_area_um2 %.1f" [std_cell_area]]
puts $channel [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
close $channel
