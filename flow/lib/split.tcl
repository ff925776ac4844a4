# Nets split at the middle of their span by one buffer. repair_design times the nets that it changes on placement
# estimates, so a net routed far longer than its span (run fix-1: 615 um repeaters along the north macros' pin
# edge, routed at four times that) meets the limit there and is left alone. The same split serves a net whose met1
# run into a gate stays over the antenna ratio whatever diode goes beside the gate (run full-8).

# Data nets that the loaded parasitics show over a transition limit at one corner, by name
proc slow_nets {corner limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner -digits 3 -no_line_splits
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
    return $nets
}

# Nets that check_antennas finds over a ratio, by name
proc antenna_nets {report_file} {
    set block [ord::get_db_block]
    check_antennas -report_file $report_file
    set channel [open $report_file]
    set lines [split [read $channel] "\n"]
    close $channel
    set nets {}
    set name ""
    foreach line $lines {
        if {[regexp {^Net: (\S+)} $line -> name]} continue
        if {![string match "*(VIOLATED)*" $line] || $name eq ""} continue
        set db_net [$block findNet $name]
        if {$db_net eq "NULL"} {
            set db_net [$block findNet [string map {\\ {}} $name]]
        }
        if {$db_net eq "NULL"} {
            utl::error FLW 222 "check_antennas names net $name, which is not in the database"
        }
        if {[$db_net getSigType] eq "CLOCK"} continue
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                dict set nets $name [[sta::find_pin $pin] net]
            }
        }
    }
    return $nets
}

# A buffer halfway between each net's driver and the centroid of its loads, driving all of them
proc split_nets {nets buffer_cell prefix} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set index 0
    while {[$block findInst ${prefix}_buffer_$index] ne "NULL"} {
        incr index
    }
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
        insert_buffer -buffer_cell $buffer_cell -net $net -location [list $x $y] \
            -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_net_$index
        puts [format "%s: %s split at (%.1f, %.1f) um, %d loads" $prefix $name $x $y $loads]
        incr index
    }
}
