# Wrapper registers at their macro pins
# Each wrapper flop that drives or takes a macro pin is placed by hand beside that pin, outside the halo, and held
# FIRM: read data has only half a cycle from the pin, and the placer would otherwise pull the flops toward their far
# fanout and leave millimetre-long pin nets in the channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::site_width [expr {int(round(0.46 * $dbu))}]
set row_height [expr {int(round(2.72 * $dbu))}]
set halo [expr {int(round(2.76 * $dbu))}]
set core [$block getCoreArea]

proc pin_flop {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        set inst [$other getInst]
        if {![regexp {__s?df} [[$inst getMaster] getName]]} continue
        if {[$iterm isOutputSignal] && [[$other getMTerm] getName] eq "D"} { return $inst }
        if {[$iterm isInputSignal] && [[$other getMTerm] getName] eq "Q"} { return $inst }
    }
    return NULL
}

# occupied spans of each row, from the cells already placed (taps)
set rows {}
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] {}
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc occupy {y x0 x1} {
    dict lappend ::rows $y [list $x0 $x1]
}
proc is_free {y x0 x1} {
    if {![dict exists $::rows $y]} { return 0 }
    foreach span [dict get $::rows $y] {
        lassign $span a b
        if {$x0 < $b && $x1 > $a} { return 0 }
    }
    return 1
}
# The slot on the site grid of the row segment under x, as {orientation x}, or nothing.
proc row_slot {y x width} {
    if {![dict exists $::row_segments $y]} { return {} }
    foreach segment [dict get $::row_segments $y] {
        lassign $segment a b orient
        set snapped [expr {$a + (($x - $a) / $::site_width) * $::site_width}]
        if {$snapped >= $a && $snapped + $width <= $b} { return [list $orient $snapped] }
    }
    return {}
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        occupy [$box yMin] [$box xMin] [$box xMax]
    }
}

set anchored_flops {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set mbox [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set flop [pin_flop $iterm]
        if {$flop eq "NULL" || [$flop isPlaced]} continue
        set pbox [$iterm getBBox]
        set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
        set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
        set width [[$flop getMaster] getWidth]
        # nearest macro edge, and the first free slot outward from it
        set to_west [expr {$px - [$mbox xMin]}]
        set to_east [expr {[$mbox xMax] - $px}]
        set to_south [expr {$py - [$mbox yMin]}]
        set to_north [expr {[$mbox yMax] - $py}]
        set nearest [lindex [lsort -integer -index 1 [list [list west $to_west] [list east $to_east] [list south $to_south] [list north $to_north]]] 0 0]
        set candidates {}
        for {set step 0} {$step < 40} {incr step} {
            switch $nearest {
                west  { set x [expr {[$mbox xMin] - $halo - $width - $step * 4 * $::site_width}]; set y $py }
                east  { set x [expr {[$mbox xMax] + $halo + $step * 4 * $::site_width}]; set y $py }
                south { set x [expr {$px - $width / 2}]; set y [expr {[$mbox yMin] - $halo - $row_height - $step * $row_height}] }
                north { set x [expr {$px - $width / 2}]; set y [expr {[$mbox yMax] + $halo + $step * $row_height}] }
            }
            lappend candidates [list $x $y]
        }
        set done 0
        foreach candidate $candidates {
            lassign $candidate x y
            set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
            foreach dy [list 0 $row_height [expr {-$row_height}] [expr {2 * $row_height}] [expr {-2 * $row_height}]] {
                set yy [expr {$y + $dy}]
                set slot [row_slot $yy $x $width]
                if {[llength $slot] && [is_free $yy [lindex $slot 1] [expr {[lindex $slot 1] + $width}]]} {
                    lassign $slot orient xx
                    $flop setOrient $orient
                    $flop setLocation $xx $yy
                    $flop setPlacementStatus FIRM
                    occupy $yy $xx [expr {$xx + $width}]
                    lappend anchored_flops $flop
                    set done 1
                    break
                }
            }
            if {$done} break
        }
        if {!$done} {
            puts "place: no slot beside [$macro getName]/[[$iterm getMTerm] getName] for [$flop getName]"
        }
    }
}
puts "place: [llength $anchored_flops] wrapper flops placed at their macro pins"

