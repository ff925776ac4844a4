# Holds a placed octa database to its floorplan: openroad -exit scripts/check_floorplan.tcl
# Inputs by environment: ODB (default build/octa/place.odb) and SYNTH_AREA (default beside it, synth_area.rpt).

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

read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set row_order {REF0L REF0H REF1L CUR0L CUR0H CUR1L CUR1H REF1H REF2L REF2H}
set max_signal_layer 4

# strip: about 5:1
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set aspect [expr {$die_width / $die_height}]
if {$aspect < 4.5 || $aspect > 5.5} {
    fail [format "strip %.1f x %.1f um is %.2f:1, not about 5:1" $die_width $die_height $aspect]
} else {
    pass [format "strip %.1f x %.1f um, %.2f:1" $die_width $die_height $aspect]
}

# macros: order, orientation, grid and the 6.9 um rule
proc pin_side {inst pin} {
    set box [$inst getBBox]
    set shape [[$inst findITerm $pin] getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
    set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {u_(ref|cur)(\d)\.u_(lo|hi)\.u_macro$} [$inst getName] -> kind number half]} {
        fail "macro [$inst getName] belongs to no A-line buffer"
        continue
    }
    lappend macros [list [[$inst getBBox] xMin] [string toupper $kind]$number[expr {$half eq "lo" ? "L" : "H"}] $inst]
}
set macros [lsort -integer -index 0 $macros]
set labels [lmap entry $macros {lindex $entry 1}]
if {$labels ne $row_order} {
    fail "macro order west to east is {$labels}, planned {$row_order}"
} else {
    pass "macro order $labels"
}
set previous ""
set bottoms {}
set wide_channels {}
foreach entry $macros {
    lassign $entry x label inst
    set box [$inst getBBox]
    set control [pin_side $inst clk0]
    set data [pin_side $inst dout0\[0\]]
    set wanted [expr {[string match REF* $label] ? "south" : "north"}]
    if {$control ne $wanted} { fail "$label has its port 0 control on the $control edge, planned $wanted" }
    if {$data ni {east west}} { fail "$label has its port 0 data on the $data edge, not facing a channel" }
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} { fail "$label is not rotated ([$inst getOrient])" }
    if {[$box xMin] % 5 || [$box yMin] % 5} { fail "$label is off the 5 nm manufacturing grid" }
    if {([$box xMin] - [$core xMin]) % 460} { fail "$label is off the 0.46 um site grid" }
    set top [expr {[$box yMax] / $dbu}]
    set offset [expr {fmod($top - 0.8, 6.9)}]
    if {$offset > 0.01 && $offset < 6.89} { fail [format "%s top edge %.2f um is not 0.8 um above a multiple of 6.9 um" $label $top] }
    lappend bottoms [$box yMin]
    if {$previous ne ""} {
        lassign $previous left_label left_inst left_data
        set gap [expr {([$box xMin] - [[$left_inst getBBox] xMax]) / $dbu}]
        set left_port [expr {$left_data eq "east" ? 0 : 1}]
        set right_port [expr {$data eq "west" ? 0 : 1}]
        if {$left_port != $right_port} {
            fail "$left_label and $label are not mirrored: port $left_port faces port $right_port"
        } else {
            if {$left_port == 1 && [string match CUR* $label]} {
                set planned 12.0
                set ok [expr {abs($gap - $planned) <= 3.0}]
            } else {
                lappend wide_channels [list $left_label $label $left_port $gap]
                set ok 1
            }
            if {!$ok} {
                fail [format "channel %s|%s is %.2f um, planned %.0f um for port %d" $left_label $label $gap $planned $left_port]
            } else {
                pass [format "channel %s|%s port %d, %.2f um" $left_label $label $left_port $gap]
            }
        }
    }
    set previous [list $label $inst $data]
}
if {[llength [lsort -unique $bottoms]] != 1} { fail "macros do not stand in one row" }

# Port-0 channels carry about 140 signals and reference port-1 channels about 80: their widths keep a ratio of 60:35.
set port_widths {0 {} 1 {}}
foreach entry $wide_channels {
    lassign $entry left right port gap
    dict lappend port_widths $port $gap
}
set port0 [dict get $port_widths 0]
set port1 [dict get $port_widths 1]
if {[llength $port0] != 5 || [llength $port1] != 2} {
    fail "expected five port-0 and two reference port-1 channels, found [llength $port0] and [llength $port1]"
} else {
    set ratio [expr {[tcl::mathfunc::min {*}$port0] / [tcl::mathfunc::max {*}$port1]}]
    if {abs($ratio - 60.0 / 35.0) > 0.05} {
        fail [format "port-0 to port-1 channel width ratio %.3f, planned %.3f" $ratio [expr {60.0 / 35.0}]]
    } else {
        pass [format "channel widths %.1f um (port 0) and %.1f um (port 1)" [lindex $port0 0] [lindex $port1 0]]
    }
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
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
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
puts [format "info: placed utilization %.1f%% with taps, ties and repair buffers" [expr {100.0 * ($placed_area + 10 * $macro_area) / $core_area}]]
puts [format "info: cell density %.1f%% of the rows" [expr {100.0 * $placed_area / $rows_area}]]

# bands
set macro_bottom [expr {[lindex $bottoms 0] / $dbu}]
set macro_top [expr {$macro_bottom + [[[lindex $macros 0 2] getBBox] getDY] / $dbu}]
set south [expr {$macro_bottom - [$core yMin] / $dbu}]
set north [expr {[$core yMax] / $dbu - $macro_top}]
if {$north >= $south || $north < 40.0} {
    fail [format "bands north %.1f um and south %.1f um: the south band holds more logic and must be wider" $north $south]
} else {
    pass [format "bands north %.1f um, south %.1f um" $north $south]
}

# pin sides and layers
set sides {cur_* north ref_* south res_* south reg_* west clk_* west rst_* west scan_* west}
set wrong 0
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set edge [lindex [lsort -real -stride 2 -index 1 [list west $x east [expr {$die_width - $x}] \
                south $y north [expr {$die_height - $y}]]] 0]
            set layer [[$box getTechLayer] getRoutingLevel]
            if {$layer < 1 || $layer > $max_signal_layer} {
                fail "pin $name is on [[$box getTechLayer] getName], signals use met1 to met4"
                incr wrong
            }
            set planned ""
            foreach {pattern side} $sides {
                if {[string match $pattern $name]} { set planned $side; break }
            }
            if {$edge eq "east"} {
                fail "pin $name is on the east edge, which must stay empty"
                incr wrong
            } elseif {$planned ne "" && $edge ne $planned} {
                fail "pin $name is on the $edge edge, planned $planned"
                incr wrong
            } elseif {[string match cur_* $name] && ($x < 0.3 * $die_width || $x > 0.7 * $die_width)} {
                fail [format "pin %s at x %.1f um is not over the middle of the strip" $name $x]
                incr wrong
            }
        }
    }
}
if {!$wrong} { pass "signal pins on their planned edges and layers" }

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

if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED: [llength $failures] problem(s) in $database"
    exit 1
}
puts "FLOORPLAN CHECK PASSED: $database"
