# octa: repair on the detailed-routed database with extracted parasitics
source [file join flow octa setup.tcl]
source [file join flow lib eco.tcl]

set ::clock_tree_built 1
# Hold is signed off at every corner: in run rc-1, seven endpoints repaired at ss and ff alone missed at tt after
# the route (-0.135 ns on a scan path into u_mem.u_ref1.u_lo.dout0_q[25]).
set repair_corners [dict keys $::corners]
set from $::env(REPAIR_FROM)
set to $::env(REPAIR_TO)
load_stage $from $repair_corners
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Unchanged nets keep their extracted parasitics and changed ones are estimated from placement. The routed
# wires detour round the macros and the crowded bands, which placement and global-route estimates do not see:
# full-4 went from -0.017 ns at the global route to -2.696 ns at sign-off, with 1,005 pins over 1.2 ns. Without
# a parasitics source the resizer times the nets that it changes with wire-load models, and in full-5 a buf_1
# that it put in as a repeater drove 1.8 mm at 8.4 ns. estimate_parasitics would overwrite the SPEF, and run
# ahead of it the SPEF stops the resizer (EST-0104), so the source is set directly.
foreach corner $repair_corners {
    read_spef -corner $corner [file join $::build ${from}_spef $corner.spef]
}
est::set_parasitics_src placement

proc report_repair {label} {
    foreach corner [list $::slow_corner $::fast_corner] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
        }
        puts [format "repair: %s %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
                  $label $corner {*}$figures]
    }
    if {[catch {list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]} counts]} {
        set counts {? ?}
    }
    puts "repair: $label [lindex $counts 0] slew and [lindex $counts 1] capacitance violations"
}
report_repair before

# A later round that finds nothing to repair leaves the database as it is.
set clean [expr {[sta::worst_slack_scene [sta::find_scene $::slow_corner] max] >= 0
                 && [sta::worst_slack_scene [sta::find_scene $::fast_corner] min] >= 0
                 && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
if {$from ne "route" && $clean} {
    puts "repair: $from meets setup, hold, transitions and capacitance; no further round"
    exit 4
}
set snapshot [routed_snapshot]

# antennas
# repair_antennas' incremental global route stops on GRT-0232 on this floorplan, so the diodes are placed here
# from the routed wires and routed with the other changes.
set diodes [place_antenna_diodes [file join $::build ${to}_antennas.rpt] sky130_fd_sc_hd__diode_2]
global_connect
puts "repair: $diodes antenna diodes placed"

# port skew
# u_correlator.window[2][2] is the one clk_pix port register on the correlator's gated branch. Its leaf is clocked
# 0.66 ns before the mean of the 104 port registers at ss (full-4, at most 0.5 ns), so a delay cell goes in front
# of its clock pin in the first round.
set late_pin [get_pins {u_correlator.window[2][2]$_DFFE_PP_/CLK}]
if {[llength $late_pin] != 1} {
    utl::error FLW 208 "the correlator's port register u_correlator.window\[2\]\[2\] is not in the database"
}
if {![string match port_skew_clock* [get_full_name [get_nets -of_objects $late_pin]]]} {
    insert_buffer -load_pins $late_pin -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_1 -buffer_name port_skew_delay \
        -net_name port_skew_clock
}

# The clock tree and the registers stay as they are otherwise.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
set_dont_use {sky130_fd_sc_hd__*df* sky130_fd_sc_hd__*dlclkp* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__clkbuf* sky130_fd_sc_hd__clkinv*}

# Transitions are repaired to B's 0.8 ns (a third under A's 1.2 ns), so that B's ECO is left with its hold repair
# and few nets. Delay cells are kept for the hold repair.
unset_case_analysis [get_ports scan_en]
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
repair_design -slew_margin 34 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
unset_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]

# legalize
legalize_changed $snapshot
check_placement -verbose
puts "repair: wires of [destroy_changed_clock_wires $snapshot] changed clock nets destroyed"

# Figures on placement estimates of the changed nets. The detailed route runs in sessions of its own
# (eco_route.sh), which route every data net again from a new global route.
report_repair after
report_check_types -max_slew -max_capacitance -violators

save_stage ${to}_placed
