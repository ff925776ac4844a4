# octa: repair on the detailed-routed database with extracted parasitics, and an incremental global route of the
# nets that it changed
source [file join flow octa setup.tcl]
source [file join flow lib eco.tcl]

set ::clock_tree_built 1
# Hold is signed off at every corner: in run rc-1, seven endpoints repaired at ss and ff alone missed at tt after
# the route (-0.135 ns on a scan path into u_mem.u_ref1.u_lo.dout0_q[25]).
set from $::env(REPAIR_FROM)
set to $::env(REPAIR_TO)
load_stage $from
set block [ord::get_db_block]
set_route_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Unchanged nets keep their extracted parasitics and changed ones are estimated from placement. Without a
# parasitics source the resizer times the nets that it changes with wire-load models (in full-5 a buf_1 repeater
# drove 1.8 mm at 8.4 ns), and estimate_parasitics would overwrite the SPEF, so the source is set directly.
foreach corner [dict keys $::corners] {
    read_spef -corner $corner [file join $::build ${from}_spef $corner.spef]
}
est::set_parasitics_src placement
report_route_figures repair:start 1.2

# A later round that finds nothing to repair leaves the database as it is.
set clean [expr {[sta::worst_slack_scene [sta::find_scene $::slow_corner] max] >= 0
                 && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
foreach corner [dict keys $::corners] {
    if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0} {
        set clean 0
    }
}
if {$from ne "route" && $clean} {
    puts "repair: $from meets setup, hold, transitions and capacitance; no further round"
    exit 4
}

# The incremental global route starts ahead of every edit, so that it sees each net that changes.
set snapshot [routed_snapshot]
set connections [net_connections]
global_route -start_incremental

# The clock tree and the registers stay as they are otherwise.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
set_dont_use {sky130_fd_sc_hd__*df* sky130_fd_sc_hd__*dlclkp* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__clkbuf* sky130_fd_sc_hd__clkinv*}

# transitions, setup, hold
# Data nets go to 0.79 ns, as at the global route, for revision B's 0.8 ns. Buffers are kept where they are, so
# that every change is an added or resized cell. Delay cells are held back for the hold repair, which sees all
# three corners with scan_en free.
unset_case_analysis [get_ports scan_en]
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
repair_design -slew_margin 34 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
unset_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]

# legalize and route the changed nets
legalize_changed $snapshot
check_placement -verbose
set changed [destroy_changed_wires $snapshot $connections]
global_route -end_incremental -allow_congestion
puts "repair: [count_changed_cells $snapshot] cells added or resized, wires of [llength $changed] nets destroyed"

# Figures on placement estimates of the changed nets. The detailed route runs in sessions of its own
# (eco_route.sh).
report_route_figures repair:placed 1.2
save_stage ${to}_placed
