# octa: global route (ROUTE_STEP=global) and detailed route (ROUTE_STEP=detailed)
source [file join flow octa setup.tcl]

set ::clock_tree_built 1
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
set diode sky130_fd_sc_hd__diode_2

# Global route
if {$step eq "global"} {
    load_stage cts
    set_routing_layers -signal met1-met4 -clock met3-met4

    # Derated capacity keeps the detailed router out of the crowded pin layers. Set
    # here only, so the placer did not see it.
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1

    set congestion_file [file join $::build congestion.rpt]
    file delete -force $congestion_file
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    # With congestion allowed, the route is kept for a look at the congestion report. A run with
    # ALLOW_OVERFLOW=1 goes on from there, so that the later stages and sign-off see every class of
    # violation once.
    set allow_overflow [expr {[info exists ::env(ALLOW_OVERFLOW)] && $::env(ALLOW_OVERFLOW)}]
    global_route -congestion_iterations 15 -congestion_report_file $congestion_file -allow_congestion -verbose

    # Gcells over by a track or two, at the macro edges where the macro blocks every vertical track of the gcell that
    # straddles the edge, are left to the detailed router, which has the pin shapes to work with. Up to 500 of them,
    # out of 2.8 million tracks at about 20% usage.
    set overflow 0
    if {[file exists $congestion_file]} {
        set channel [open $congestion_file]
        foreach {match amount} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
            incr overflow $amount
        }
        close $channel
    }
    set overflow_limit 500
    puts "grt: total overflow $overflow (left to the detailed router up to $overflow_limit)"
    set congested [expr {$overflow > $overflow_limit}]
    if {$overflow > 0} {
        save_stage grt_congested
    }
    if {$congested && !$allow_overflow} {
        utl::error FLW 201 "Global route overflows by $overflow, see $congestion_file and grt_congested.odb."
    }
    if {$congested} {
        utl::warn FLW 202 "Global route overflows by $overflow; going on because ALLOW_OVERFLOW is set."
    }

    # repair on routed parasitics
    # The routed parasitics see the detours around the macros that placement's estimates miss, so the repairs run
    # under overflow too. There each incremental route reruns the congested nets, so it gets only three
    # congestion iterations.
    if {$congested} {
        grt::set_congestion_iterations 3
    }
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 34 -cap_margin 20
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20
    set_case_analysis 0 [get_ports scan_en]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file

    # Macro pins have no antenna figures of their own in the database unless the
    # run-time LEF gave them one, so a ratio margin covers the gates behind them.
    # With any overflow left, each diode round's incremental route keeps ripping up the overflowing nets (over 15
    # minutes for one round, half an hour under heavy overflow), so such a route leaves its antennas to the round
    # after detailed routing.
    if {$overflow == 0} {
        repair_antennas $diode -iterations 5 -ratio_margin 30
    }
    global_connect
    check_placement -verbose
    check_antennas -report_file [file join $::build grt_antennas.rpt]

    estimate_parasitics -global_routing
    foreach corner [list $::slow_corner $::fast_corner] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
        }
        puts [format "grt: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner {*}$figures]
    }
    report_check_types -max_slew -max_capacitance -violators
    save_stage grt
}

# Detailed route
if {$step eq "detailed"} {
    load_stage grt
    set_routing_layers -signal met1-met4 -clock met3-met4
    set drc_file [file join $::build route_drc.rpt]
    # DROUTE_END_ITER bounds the search and repair passes of a run that is known not to converge.
    set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
    detailed_route \
        -output_drc $drc_file \
        -drc_report_iter_step 5 \
        -droute_end_iter $end_iteration \
        -verbose 1

    # No diode round after detailed routing: on this floorplan repair_antennas' incremental global route stops on
    # GRT-0232 even with congestion allowed (twice in place-14's route), so antennas are only reported here.
    check_antennas -report_file [file join $::build route_antennas.rpt]
    puts "route: [drt::detailed_route_num_drvs] violations after detailed route"
    save_stage route
}
