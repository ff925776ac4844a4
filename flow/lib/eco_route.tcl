# Detailed route of a changed database (ROUTE_IN to ROUTE_OUT), one attempt a session
source [file join flow lib eco.tcl]

read_db $::env(ROUTE_IN)
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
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
puts "route: [llength $macro_obstructions] routing obstructions over the macro outlines on met1 and met2"
proc open_macro_outlines {} {
    foreach obstruction $::macro_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set ::macro_obstructions {}
}

# global route
# Every data net is routed again from a new global route, and the clock nets keep their wires. Routed only where
# they changed, the nets of the middle band beside the macros at x = 1,400 to 2,100 um settled at about 2,300 shorts
# (A's first repair) and 1,600 (B's ECO), most against the macros, while the whole block routes clean.
set freed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
    }
}
puts "route: wires of $freed data nets destroyed"
global_route -congestion_iterations 15 -allow_congestion -congestion_report_file $prefix.congestion.rpt
puts "route: global route overflow [report_overflow $prefix.congestion.rpt]"

# A pin without an access point (DRT-1231) stops the router. The wires around its cell are then destroyed, the
# database is written back and the caller starts a new session (exit code 3), because a second detailed_route in
# the session that failed starts from the first one's state. A cell named a second time takes every signal wire.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $prefix.drc.rpt -drc_report_iter_step 5 -droute_end_iter $end_iteration \
                       -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text -> name]} {
        error $message
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 205 "DRT-1231 names $name, which is not in the database"
    }
    set named_file $prefix.access.txt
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

# No diode round: repair_antennas' incremental global route stops on GRT-0232 on this floorplan.
check_antennas -report_file $prefix.antennas.rpt
puts "route: [drt::detailed_route_num_drvs] violations after detailed route"
open_macro_outlines
write_db $::env(ROUTE_OUT)
