# octa: global route with repair (ROUTE_STEP=global) and detailed route (ROUTE_STEP=detailed)
source [file join flow octa setup.tcl]
source [file join flow lib eco.tcl]

set ::clock_tree_built 1
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
set overflow_file [file join $::build grt_overflow.txt]

# Global route
if {$step eq "global"} {
    load_stage cts
    set_route_layers
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set congestion_file [file join $::build congestion.rpt]
    file delete -force $congestion_file $overflow_file
    set overflow [route_overflow {
        global_route -congestion_iterations 15 -congestion_report_file $congestion_file -allow_congestion -verbose
    }]
    puts "grt: overflow $overflow after the first global route"
    if {$overflow > 0} {
        save_stage grt_congested
        # Each incremental route reruns the overflowing nets, so it gets only three rounds.
        grt::set_congestion_iterations 3
    }

    # transitions and capacitance
    # Data nets are repaired to 0.79 ns (34% under the SDC's 1.2 ns), so that revision B's 0.8 ns limit leaves it
    # only a few hundred nets to mend out of its 1,500 changes. The clock tree is built to 0.8 ns by its own stage.
    estimate_parasitics -global_routing
    report_route_figures grt:start 1.2
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 34 -cap_margin 20
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion

    # setup and hold at every corner
    # The 50 ps margins cover the gap between global-route and extracted parasitics. Hold sees the SDC's 40 ps
    # uncertainty besides, with scan_en free so that shift paths are mended too.
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
    repair_design -slew_margin 34 -cap_margin 20
    set_case_analysis 0 [get_ports scan_en]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion

    # Final global route of every net: its overflow gates the detailed route, and its guides are the ones that
    # the detailed router follows.
    set overflow [route_overflow {
        global_route -congestion_iterations 15 -congestion_report_file $congestion_file -allow_congestion -verbose
    }]
    set channel [open $overflow_file w]
    puts $channel $overflow
    close $channel

    # antennas
    # A wire into a gate that is over a ratio on the guides gets a jumper to the layer above beside the gate,
    # which leaves the gate only a short stub of the long layer, or else diodes, judged 30% under the limits for
    # the difference between guides and detailed wires. Its incremental route stops (GRT-0232) where overflow is
    # left, so it runs only on a global route without any. A wire on met4, the top signal layer, can have no
    # jumper; the rounds of diodes after the detailed route, and the fix stage's split, are left for those.
    if {$overflow == 0} {
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
        check_antennas -report_file [file join $::build grt_antennas.rpt]
    }
    global_connect
    check_placement -verbose
    estimate_parasitics -global_routing
    report_route_figures grt:end 1.2
    puts "grt: overflow $overflow after repair"
    if {$overflow > 0} {
        utl::warn FLW 202 "Global route overflows by $overflow after repair, see $congestion_file."
    }
    save_stage grt
}

# Detailed route
# The route starts only from a global route without overflow. ALLOW_OVERFLOW=1 overrides that, for a look at
# where the router leaves its violations.
if {$step eq "detailed"} {
    set channel [open $overflow_file]
    set overflow [string trim [read $channel]]
    close $channel
    set allow_overflow [expr {[info exists ::env(ALLOW_OVERFLOW)] && $::env(ALLOW_OVERFLOW)}]
    if {$overflow != 0 && !$allow_overflow} {
        utl::error FLW 201 "Global route overflows by $overflow; the detailed route needs 0 (ALLOW_OVERFLOW=1 overrides)."
    }
    if {$overflow != 0} {
        utl::warn FLW 203 "Detailed route on a global route that overflows by $overflow, because ALLOW_OVERFLOW is set."
    }
    load_stage grt
    set_route_layers
    set drc_file [file join $::build route_drc.rpt]
    set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
    detailed_route -output_drc $drc_file -drc_report_iter_step 5 -droute_end_iter $end_iteration -verbose 1
    puts "route: [drt::detailed_route_num_drvs] violations after detailed route"
    check_antennas -report_file [file join $::build route_antennas.rpt]
    save_stage route
}
