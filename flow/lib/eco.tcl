# Changes on a routed database: legalizing only what changed, antenna diodes, and freeing blocked pins

# Master and place of every cell, before any change.
proc routed_snapshot {} {
    set snapshot [dict create master {} location {}]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot master [$inst getName] [[$inst getMaster] getName]
        dict set snapshot location [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

# Cells that were not added or resized stay where they are while the others are legalized.
proc legalize_changed {snapshot} {
    set masters [dict get $snapshot master]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Clock nets keep their wires in the route of a changed database, so a clock net that gained a cell (a diode, a
# delay cell) or whose cells moved loses them here and is routed again in full. Left in place, its old wires
# never reached the new pin (12 open clock nets in run repair-2).
proc destroy_changed_clock_wires {snapshot} {
    set masters [dict get $snapshot master]
    set locations [dict get $snapshot location]
    set freed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![dict exists $masters $name]
                || [dict get $locations $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
                odb::dbWire_destroy [$net getWire]
                incr freed
                break
            }
        }
    }
    return $freed
}

# Cells by 10 um square, to find a cell's neighbours without a walk over the whole block.
proc cell_buckets {} {
    set block [ord::get_db_block]
    set size [expr {10 * [$block getDbUnitsPerMicron]}]
    set buckets {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $size}]} {$x <= [$box xMax] / $size} {incr x} {
            for {set y [expr {[$box yMin] / $size}]} {$y <= [$box yMax] / $size} {incr y} {
                dict lappend buckets "$x $y" $inst
            }
        }
    }
    return $buckets
}

# Wires of every signal net on the cells that touch a box grown by margin_um.
proc destroy_wires_near {buckets box margin_um} {
    set block [ord::get_db_block]
    set size [expr {10 * [$block getDbUnitsPerMicron]}]
    set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set freed 0
    for {set x [expr {$x0 / $size}]} {$x <= $x1 / $size} {incr x} {
        for {set y [expr {$y0 / $size}]} {$y <= $y1 / $size} {incr y} {
            if {![dict exists $buckets "$x $y"]} continue
            foreach inst [dict get $buckets "$x $y"] {
                set other [$inst getBBox]
                if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
                    odb::dbWire_destroy [$net getWire]
                    incr freed
                }
            }
        }
    }
    return $freed
}

# Overflowing tracks in a global route's congestion report, or -1 where the router wrote none.
proc report_overflow {file} {
    if {![file exists $file]} {
        return -1
    }
    set overflow 0
    set channel [open $file]
    foreach {match amount} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
        incr overflow $amount
    }
    close $channel
    return $overflow
}

# A diode beside every gate pin that check_antennas finds over a ratio. The diode is placed on its gate's cell and
# joined to the net, so that legalization puts it next to the gate and the net is routed again through it.
proc place_antenna_diodes {report_file diode_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_name]
    check_antennas -report_file $report_file
    set channel [open $report_file]
    set lines [split [read $channel] "\n"]
    close $channel

    set violating {}
    set net ""
    set pin ""
    foreach line $lines {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match "*(VIOLATED)*" $line] && $pin ne ""} {
            dict set violating "$net $pin" [list $net $pin]
        }
    }

    set count 0
    foreach entry [dict values $violating] {
        lassign $entry net_name pin_name
        set net [$block findNet [string map {\\ {}} $net_name]]
        if {$net eq "NULL"} {
            set net [$block findNet $net_name]
        }
        set slash [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst [$block findInst [string map {\\ {}} $inst_name]]
        if {$inst eq "NULL"} {
            set inst [$block findInst $inst_name]
        }
        if {$net eq "NULL" || $inst eq "NULL"} {
            utl::error FLW 207 "check_antennas names $net_name and $pin_name, which are not both in the database"
        }
        set diode [odb::dbInst_create $block $master "antenna_diode_$count"]
        $diode setLocation {*}[$inst getLocation]
        $diode setOrient [$inst getOrient]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        incr count
    }
    return $count
}
