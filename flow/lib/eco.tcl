# Routing, its figures, and changes on a routed database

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

# Cells added or resized since the snapshot.
proc count_changed_cells {snapshot} {
    set masters [dict get $snapshot master]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr count
        }
    }
    return $count
}

# Pins of every net, to find the nets whose connections an edit changed.
proc net_connections {} {
    set connections {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

# Destroys the wires of every net that gained or lost a pin, or that reaches a cell added, resized or moved since
# the snapshot, and returns those nets. The incremental global route started before the edits gives them new
# guides, and the detailed router routes only them.
proc destroy_changed_wires {snapshot connections} {
    set masters [dict get $snapshot master]
    set locations [dict get $snapshot location]
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins {}
        set touched 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            lappend pins "$inst_name/[[$iterm getMTerm] getName]"
            if {![dict exists $masters $inst_name]
                || [dict get $masters $inst_name] ne [[$inst getMaster] getName]
                || [dict get $locations $inst_name] ne [concat [$inst getLocation] [$inst getOrient]]} {
                set touched 1
            }
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        if {!$touched && [dict exists $connections $name] && [dict get $connections $name] eq [lsort $pins]} continue
        lappend changed $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $changed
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

# signal and clock layers, and the global router's derated capacity
proc set_route_layers {} {
    set_routing_layers -signal met1-met4 -clock met3-met4
    # Derated capacity keeps the detailed router out of the crowded pin layers. Set only here, so the placer
    # never saw it.
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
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

# Runs a global route in the caller's scope and returns its total overflow from the router's final congestion
# table (GRT-0096, printed with -verbose).
proc route_overflow {command} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set total ""
    foreach line [split $text "\n"] {
        regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total
    }
    if {$total eq ""} {
        utl::error FLW 209 "global route printed no congestion table, so its overflow is unknown"
    }
    return $total
}

# Nets whose worst pin transition at a corner is over a level, as {class slew net}. The timer's own limit check
# is read at that level, then the SDC's limit goes back.
proc slew_violations {corner level sdc_limit} {
    set_max_transition $level [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner -digits 3 -no_line_splits
    set text [sta::redirect_string_end]
    set_max_transition $sdc_limit [current_design]
    set worst {}
    foreach line [split $text "\n"] {
        if {![string match "*VIOLATED*" $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
            utl::error FLW 210 "unparsed line in the transition check: $line"
        }
        set net [[sta::find_pin $pin] net]
        if {$net eq "NULL"} {
            set net [[[ord::get_db_block] findBTerm $pin] getNet]
        } else {
            set net [sta::sta_to_db_net $net]
        }
        set name [$net getName]
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 1]} {
            set class [expr {[$net getSigType] eq "CLOCK" ? "clock" : "data"}]
            dict set worst $name [list $class $slew $name]
        }
    }
    return [lsort -real -decreasing -index 1 [dict values $worst]]
}

# Setup and hold at every loaded corner, limit violations, and the nets between revision B's 0.8 ns and the
# SDC's limit at the slow corner, under one label in the log.
proc report_route_figures {label sdc_limit} {
    foreach corner [dict keys $::corners] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
        }
        puts [format "%s %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f (ns)" $label $corner {*}$figures]
    }
    puts [format "%s %d slew and %d capacitance violations" $label \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    if {$::slow_corner ni [dict keys $::corners]} return
    set band {data 0 clock 0}
    set worst_clock 0.0
    foreach entry [slew_violations $::slow_corner 0.8 $sdc_limit] {
        lassign $entry class slew
        if {$slew <= 0.8} continue
        if {$slew <= $sdc_limit} {
            dict incr band $class
        }
        if {$class eq "clock" && $slew > $worst_clock} {
            set worst_clock $slew
        }
    }
    puts [format "%s nets at 0.8 to %.1f ns at %s: %d data, %d clock (worst clock net over 0.8 ns: %.3f ns)" \
              $label $sdc_limit $::slow_corner [dict get $band data] [dict get $band clock] $worst_clock]
}

# A diode beside every gate pin that check_antennas finds over a ratio. The diode is placed on its gate's cell and
# joined to the net, so that legalization puts it next to the gate and the net is routed again through it.
set ::diode_index 0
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
        while {[$block findInst "antenna_diode_$::diode_index"] ne "NULL"} {
            incr ::diode_index
        }
        set diode [odb::dbInst_create $block $master "antenna_diode_$::diode_index"]
        $diode setLocation {*}[$inst getLocation]
        $diode setOrient [$inst getOrient]
        $diode setPlacementStatus PLACED
        # Clock nets are held do-not-touch by the repairs, which also stops a diode joining them.
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm DIODE] connect $net
        $net setDoNotTouch $held
        incr count
    }
    return $count
}
