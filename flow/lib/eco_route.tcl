# Detailed route of a changed database (ROUTE_IN to ROUTE_OUT) and its antenna diodes, one attempt a session
source [file join flow lib eco.tcl]

read_db $::env(ROUTE_IN)
set block [ord::get_db_block]
set_route_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set prefix $::env(ROUTE_REPORTS)
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]

# The macros' LEF obstructions on met1 and met2 stop 0.62 um inside their outline, and the router ran wires in that
# ring where the layout has metal (full-5: met2 shorts and an LVS fault at the west corner of u_mem.u_cur0.u_lo; B:
# met1). Their pins are on met3 and met4, so the whole outline is closed on met1 and met2 for this session and
# opened again before the database is written.
set macro_obstructions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer_name {met1 met2} {
        lappend macro_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc open_macro_outlines {} {
    foreach obstruction $::macro_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set ::macro_obstructions {}
}

# The router takes the nets without wires, along their guides, and keeps every other wire. A pin without an
# access point (DRT-1231) stops it: the wires around that cell are then destroyed, the database is written back
# and the caller starts a new session (exit code 3), because a second detailed_route in the session that failed
# starts from the first one's state. A cell named a second time takes every signal wire.
proc route_or_restart {} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::prefix.drc.rpt -drc_report_iter_step 5 \
                           -droute_end_iter $::end_iteration -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    if {![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text -> name]} {
        error $message
    }
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 205 "DRT-1231 names $name, which is not in the database"
    }
    set named_file $::prefix.access.txt
    set named {}
    if {[file exists $named_file]} {
        set channel [open $named_file]
        set named [split [string trim [read $channel]] "\n"]
        close $channel
    }
    if {$name in $named} {
        set freed 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr freed
            }
        }
        puts "route: DRT-1231 on $name again, wires of all $freed routed nets destroyed"
    } else {
        puts "route: DRT-1231 on $name, wires of [destroy_wires_near [cell_buckets] [$inst getBBox] 5] nets around it destroyed"
    }
    set channel [open $named_file a]
    puts $channel $name
    close $channel
    open_macro_outlines
    write_db $::env(ROUTE_IN)
    exit 3
}

set wireless 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr wireless
    }
}
puts "route: $wireless nets to route"
route_or_restart
puts "route: [drt::detailed_route_num_drvs] violations after detailed route"

# antenna diodes
# A diode goes beside every gate pin over a ratio, and only the nets that gained one are routed again. Rerouted
# nets can break the rule elsewhere, so the rounds go on until check_antennas finds none. repair_antennas is not
# used: its own incremental global route stops on GRT-0232 wherever overflow is left.
set diode_total 0
for {set round 1} {$round <= 6} {incr round} {
    set violations [check_antennas]
    puts "route: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} break
    set snapshot [routed_snapshot]
    set connections [net_connections]
    global_route -start_incremental
    set diodes [place_antenna_diodes $prefix.antennas_$round.rpt sky130_fd_sc_hd__diode_2]
    legalize_changed $snapshot
    global_connect
    set changed [destroy_changed_wires $snapshot $connections]
    global_route -end_incremental -allow_congestion
    incr diode_total $diodes
    puts "route: antenna round $round, $diodes diodes, wires of [llength $changed] nets destroyed"
    route_or_restart
    puts "route: [drt::detailed_route_num_drvs] violations after detailed route"
}
global_connect
set violations [check_antennas -report_file $prefix.antennas.rpt]
puts "route: $diode_total diodes in this session, $violations antenna nets left"
open_macro_outlines
write_db $::env(ROUTE_OUT)
