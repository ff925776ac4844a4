# octa: a buffer halfway along each data net that still misses the transition limit after the repair rounds
source [file join flow octa setup.tcl]
source [file join flow lib eco.tcl]

set ::clock_tree_built 1
load_stage repair [list $::slow_corner]
set block [ord::get_db_block]
set_route_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
read_spef -corner $::slow_corner [file join $::build repair_spef $::slow_corner.spef]
est::set_parasitics_src placement
set limit 1.2
report_route_figures fix:start $limit

# In run full-8 the last misses were single loads about 615 um from a buf_12, routed along the north macros' pin
# edge at four times that length. repair_design estimates such a net from placement and finds nothing to do, so
# the net is split at the middle of its span instead, and both halves are routed again.
set_max_transition $limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes $::slow_corner -digits 3 -no_line_splits
set text [sta::redirect_string_end]
set nets {}
foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
        utl::error FLW 221 "unparsed line in the transition check: $line"
    }
    set net [[sta::find_pin $pin] net]
    if {$net eq "NULL" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    dict set nets [get_full_name $net] $net
}
if {![dict size $nets]} {
    puts "fix: no data net over $limit ns at $::slow_corner"
    exit 4
}

set snapshot [routed_snapshot]
set connections [net_connections]
global_route -start_incremental
set index 0
set micron [$block getDbUnitsPerMicron]
dict for {name net} $nets {
    set driver ""
    set loads 0
    set sum_x 0
    set sum_y 0
    foreach iterm [[sta::sta_to_db_net $net] getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } else {
            incr loads
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {$driver eq "" || !$loads} {
        utl::error FLW 220 "net $name has no driver or no load"
    }
    set x [expr {([lindex $driver 0] + $sum_x / $loads) / 2.0 / $micron}]
    set y [expr {([lindex $driver 1] + $sum_y / $loads) / 2.0 / $micron}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -location [list $x $y] \
        -buffer_name fix_buffer_$index -net_name fix_net_$index
    puts [format "fix: %s split at (%.1f, %.1f) um, %d loads" $name $x $y $loads]
    incr index
}

# legalize and route the changed nets
legalize_changed $snapshot
check_placement -verbose
set changed [destroy_changed_wires $snapshot $connections]
global_route -end_incremental -allow_congestion
puts "fix: [count_changed_cells $snapshot] cells added, wires of [llength $changed] nets destroyed"
report_route_figures fix:placed $limit
save_stage fix_placed
