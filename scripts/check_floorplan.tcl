# Holds an octa database (ODB, SYNTH_AREA from the environment) to its floorplan: openroad -exit scripts/check_floorplan.tcl

set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/octa/place.odb"}]
set synth_report [expr {[info exists ::env(SYNTH_AREA)] ? $::env(SYNTH_AREA) : [file join [file dirname $database] synth_area.rpt]}]
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
proc pass {message} {
    puts "ok:   $message"
}
proc finish {} {
    if {[llength $::failures]} {
        puts "FLOORPLAN CHECK FAILED: [llength $::failures] problem(s) in $::database"
        exit 1
    }
    puts "FLOORPLAN CHECK PASSED: $::database"
    exit 0
}

if {![file exists $database] || [catch {read_db $database} message]} {
    fail "cannot read $database"
    finish
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set rows {north {CUR0L CUR0H CUR1L CUR1H} south {REF0L REF0H REF1L REF1H REF2L REF2H}}
# Routing levels count li1 as the first, so met1 is level 2 and met4 level 5.
set tech [ord::get_db_tech]
set min_signal_layer [[$tech findLayer met1] getRoutingLevel]
set max_signal_layer [[$tech findLayer met4] getRoutingLevel]

# strip: about 5:1
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set aspect [expr {$die_width / $die_height}]
if {$aspect < 4.5 || $aspect > 5.5} {
    fail [format "strip %.1f x %.1f um is %.2f:1, not about 5:1" $die_width $die_height $aspect]
} else {
    pass [format "strip %.1f x %.1f um, %.2f:1" $die_width $die_height $aspect]
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
    fail "die origin is at ([$die xMin], [$die yMin]) dbu, not at 0"
}

# macros by label
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {u_(ref|cur)(\d)\.u_(lo|hi)\.u_macro$} [$inst getName] -> kind number half]} {
        fail "macro [$inst getName] belongs to no A-line buffer"
        continue
    }
    dict set macros [string toupper $kind]$number[expr {$half eq "lo" ? "L" : "H"}] $inst
}
set missing {}
foreach label [concat {*}[dict values $rows]] {
    if {![dict exists $macros $label]} { lappend missing $label }
}
if {[llength $missing]} {
    fail "macros [join $missing] are missing"
}

proc pin_side {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return "" }
    set box [$inst getBBox]
    set shape [$iterm getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
    set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}
proc expect_side {label inst pin wanted what} {
    set side [pin_side $inst $pin]
    if {$side eq ""} {
        fail "$label has no pin $pin"
        return 0
    }
    if {$side ne $wanted} {
        fail "$label has its $what on the $side edge, planned $wanted"
        return 0
    }
    return 1
}

# rows: order, common bottom, orientation, pin edges, grid and the 6.9 um rule
set row_order {}
set row_box {}
foreach {row planned} $rows {
    set placed {}
    foreach label $planned {
        if {[dict exists $macros $label]} {
            lappend placed [list [[[dict get $macros $label] getBBox] xMin] $label]
        }
    }
    set labels [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
    dict set row_order $row $labels
    if {$labels ne $planned} {
        fail "$row row west to east is {$labels}, planned {$planned}"
    } else {
        pass "$row row $labels"
    }

    set orientation R0
    set data_side south
    set good 0
    set bottoms {}
    foreach label $labels {
        set inst [dict get $macros $label]
        set box [$inst getBBox]
        set ok 1
        set orient [$inst getOrient]
        if {$orient in {R90 R270 MXR90 MYR90}} {
            fail "$label is rotated ($orient)"
            set ok 0
        } elseif {$orient ne $orientation} {
            fail "$label stands $orient, planned $orientation"
            set ok 0
        }
        set ok [expr {[expect_side $label $inst dout0\[0\] $data_side "port 0 data"] && $ok}]
        set ok [expr {[expect_side $label $inst clk0 west "port 0 control"] && $ok}]
        if {[string match REF* $label]} {
            set ok [expr {[expect_side $label $inst dout1\[0\] north "port 1 data"] && $ok}]
        }
        if {[$box xMin] % 5 || [$box yMin] % 5} {
            fail "$label is off the 5 nm manufacturing grid"
            set ok 0
        }
        if {[$box xMin] % 920} {
            fail [format "%s x %.3f um is off the 0.92 um met4 pitch" $label [expr {[$box xMin] / $dbu}]]
            set ok 0
        }
        set top [expr {[$box yMax] / $dbu}]
        set offset [expr {fmod($top - 0.6, 6.9)}]
        if {$offset > 0.01 && $offset < 6.89} {
            fail [format "%s top edge %.2f um is not 0.6 um above a multiple of 6.9 um" $label $top]
            set ok 0
        }
        lappend bottoms [$box yMin]
        incr good $ok
    }
    if {[llength $labels] && $good == [llength $labels]} {
        pass "$row row stands $orientation with port 0 data $data_side, on the met4 pitch and the 6.9 um rule"
    }
    if {[llength [lsort -unique $bottoms]] > 1} {
        fail "$row row macros do not share one bottom edge"
    }
    if {[llength $labels]} {
        set boxes [lmap label $labels {[dict get $macros $label] getBBox}]
        dict set row_box $row [list \
            [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
            [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
    }
}
if {[dict exists $row_box north] && [dict exists $row_box south]} {
    if {[lindex [dict get $row_box south] 3] > [lindex [dict get $row_box north] 1]} {
        fail "south row does not stand below the north row"
    }
}

# gaps within each row, and each row centred on the core
set macro_gap 60.0
set reference_gap 120.0
set reference_opening 300.0
set gaps {}
set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
dict for {row labels} $row_order {
    set widths {}
    foreach left [lrange $labels 0 end-1] right [lrange $labels 1 end] {
        set left_box [[dict get $macros $left] getBBox]
        set right_box [[dict get $macros $right] getBBox]
        set x0 [$left_box xMax]
        set x1 [$right_box xMin]
        set gap [expr {($x1 - $x0) / $dbu}]
        if {"$left|$right" eq "REF1L|REF1H"} {
            set planned $reference_opening
        } elseif {$row eq "south"} {
            set planned $reference_gap
        } else {
            set planned $macro_gap
        }
        if {abs($gap - $planned) > 1.0} {
            fail [format "gap %s|%s is %.2f um, planned %.0f um" $left $right $gap $planned]
        }
        lappend widths [format %.2f $gap]
        dict set gaps $left|$right [list $x0 [expr {min([$left_box yMin], [$right_box yMin])}] \
            $x1 [expr {max([$left_box yMax], [$right_box yMax])}]]
    }
    if {[llength $widths]} {
        puts "info: $row row gaps [join $widths {, }] um"
    }
    if {[dict exists $row_box $row]} {
        lassign [dict get $row_box $row] x0 y0 x1 y1
        set offset [expr {($x0 + $x1) / 2.0 / $dbu - $core_centre}]
        if {abs($offset) > $macro_gap} {
            fail [format "%s row centre is %.1f um off the core centre, at most %.0f um" $row $offset $macro_gap]
        } else {
            pass [format "%s row centred on the core within %.1f um" $row $offset]
        }
    }
}

# The stream pins are held against the two middle gaps, so those must exist and line up.
set middles {}
foreach {row left right} {north CUR0H CUR1L south REF1L REF1H} {
    if {![dict exists $gaps $left|$right]} {
        fail "$left and $right are not neighbours in the $row row, so the $row middle gap is missing"
        continue
    }
    lassign [dict get $gaps $left|$right] x0 y0 x1 y1
    dict set middles $row [expr {($x0 + $x1) / 2.0 / $dbu}]
}
if {[dict size $middles] == 2} {
    set shift [expr {[dict get $middles north] - [dict get $middles south]}]
    if {abs($shift) > 2.0} {
        fail [format "middle gaps CUR0H|CUR1L at %.2f um and REF1L|REF1H at %.2f um are %.2f um apart, at most 2 um" \
            [dict get $middles north] [dict get $middles south] $shift]
    } else {
        pass [format "middle gaps at %.2f um and %.2f um" [dict get $middles north] [dict get $middles south]]
    }
}

# soft blockages over the gaps
set soft {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}
set uncovered 0
dict for {name gap} $gaps {
    set own 0
    foreach box $soft {
        if {![covers $box $gap]} continue
        set others 0
        dict for {other other_gap} $gaps {
            if {$other ne $name && [covers $box $other_gap]} { incr others }
        }
        if {!$others} { incr own }
    }
    if {!$own} {
        fail "gap $name has no soft placement blockage of its own"
        incr uncovered
    }
}
if {![dict size $gaps]} {
    fail "no gaps to hold the soft blockages against"
} elseif {!$uncovered} {
    pass "[dict size $gaps] gaps under soft placement blockages ([llength $soft] soft blockages)"
}

# starting utilization as sign-off counts it: cells, taps and macros over the core
set rows_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + [$box dx] * [$box dy] / $dbu / $dbu}]
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set macro_master [[ord::get_db] findMaster $sram_master]
set macro_area [expr {[$macro_master getWidth] * [$macro_master getHeight] / $dbu / $dbu}]
set tap_area 0.0
set placed_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^sky130_fd_sc_hd__(fill|decap)_} [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
        continue
    }
    set placed_area [expr {$placed_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} { set tap_area [expr {$tap_area + $area}] }
}
if {![file exists $synth_report]} {
    fail "no synthesis area report $synth_report"
} else {
    set channel [open $synth_report]
    set text [read $channel]
    close $channel
    if {![regexp {Chip area for module '\\octa': ([\d.]+)} $text -> chip_area]} {
        fail "no chip area in $synth_report"
    } else {
        set start [expr {100.0 * ($chip_area + $tap_area) / $core_area}]
        if {$start < 43.0 || $start > 46.0} {
            fail [format "starting utilization %.1f%% (%.0f um2 of cells and macros and %.0f um2 of taps over %.0f um2 of core), target 45%%" $start $chip_area $tap_area $core_area]
        } else {
            pass [format "starting utilization %.1f%% (%.0f um2 of cells and macros and %.0f um2 of taps over %.0f um2 of core)" $start $chip_area $tap_area $core_area]
        }
    }
}
puts [format "info: placed utilization %.1f%% with taps, ties and repair buffers, without fill" \
    [expr {100.0 * ($placed_area + [dict size $macros] * $macro_area) / $core_area}]]
puts [format "info: cell density %.1f%% of the rows, without fill" [expr {100.0 * $placed_area / $rows_area}]]
if {$fill_area > 0} {
    puts [format "info: fill and decap cells %.0f um2, %.1f%% of the core and %.1f%% of the rows" \
        $fill_area [expr {100.0 * $fill_area / $core_area}] [expr {100.0 * $fill_area / $rows_area}]]
}

# bands
if {[dict exists $row_box north] && [dict exists $row_box south]} {
    set south [expr {([lindex [dict get $row_box south] 1] - [$core yMin]) / $dbu}]
    set middle [expr {([lindex [dict get $row_box north] 1] - [lindex [dict get $row_box south] 3]) / $dbu}]
    set north [expr {([$core yMax] - [lindex [dict get $row_box north] 3]) / $dbu}]
    set bands [format "bands south %.1f um, middle %.1f um, north %.1f um" $south $middle $north]
    if {$north < 14.0} {
        fail "$bands: the north band must be at least 14 um, or its rows get no taps"
    } elseif {$south < 150.0} {
        fail "$bands: the south band must be at least 150 um"
    } elseif {$middle < 150.0} {
        fail "$bands: the middle band must be at least 150 um"
    } else {
        pass $bands
    }
} else {
    fail "bands cannot be measured without both macro rows"
}

# pin sides, positions and layers
set sides {cur_* north ref_* south res_* south reg_* west clk_* west rst_* west scan_* west}
set near {cur_* {north 80.0} ref_* {south 100.0} res_* {south 100.0}}
set found {}
set stream_pins {}
set wrong 0
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set planned ""
    set group ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set planned $side
            set group $pattern
            break
        }
    }
    dict incr found $group
    set boxes {}
    foreach pin [$term getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {![llength $boxes]} {
        fail "pin $name is not placed"
        incr wrong
    }
    foreach box $boxes {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set edge [lindex [lsort -real -stride 2 -index 1 [list west $x east [expr {$die_width - $x}] \
            south $y north [expr {$die_height - $y}]]] 0]
        set layer [[$box getTechLayer] getRoutingLevel]
        if {$layer < $min_signal_layer || $layer > $max_signal_layer} {
            fail "pin $name is on [[$box getTechLayer] getName], signals use met1 to met4"
            incr wrong
        }
        if {$edge eq "east"} {
            fail "pin $name is on the east edge, which must stay empty"
            incr wrong
        } elseif {$planned ne "" && $edge ne $planned} {
            fail "pin $name is on the $edge edge, planned $planned"
            incr wrong
        } elseif {[dict exists $near $group]} {
            dict lappend stream_pins $group [list $name $x]
        }
    }
}
foreach {pattern side} $sides {
    if {![dict exists $found $pattern]} {
        fail "no $pattern pins in the block"
        incr wrong
    }
}

# Stream pins are counted by group, so that one misplaced gap gives one line per group.
dict for {group spec} $near {
    lassign $spec gap_row reach
    if {![dict exists $stream_pins $group]} continue
    if {![dict exists $middles $gap_row]} {
        fail "$group pins cannot be held against the missing $gap_row middle gap"
        incr wrong
        continue
    }
    set centre [dict get $middles $gap_row]
    set far {}
    foreach entry [dict get $stream_pins $group] {
        lassign $entry name x
        set distance [expr {abs($x - $centre)}]
        if {$distance > $reach} { lappend far [list $name $distance] }
    }
    if {[llength $far]} {
        lassign [lindex [lsort -real -decreasing -index 1 $far] 0] name distance
        fail [format "%d %s pins lie more than %.0f um from the %s middle gap at %.1f um, %s farthest at %.1f um" \
            [llength $far] $group $reach $gap_row $centre $name $distance]
        incr wrong
    }
}
if {!$wrong} { pass "signal pins on their planned edges, by the middle gaps and on met1 to met4" }

# signal wiring, where there is any, stays on met1 to met4
set high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {[catch {[$decoder getLayer] getRoutingLevel} level] == 0 && $level > $max_signal_layer} { incr high }
    }
}
if {$high} { fail "$high signal wire shapes above met4" } else { pass "no signal wiring above met4" }

finish
