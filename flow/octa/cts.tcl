# octa: clock tree, post-tree timing repair
source [file join flow octa setup.tcl]

load_stage scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_gate {inst} {
    return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

# Worst transition over a set of pins at one corner.
proc worst_slew {pins corner} {
    set scenes [sta::find_scenes_matching $corner]
    set worst 0.0
    set where ""
    foreach pin $pins {
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge $scenes max 0 4]
                if {$slew > $worst} {
                    set worst $slew
                    set where [get_full_name $pin]
                }
            }
        }
    }
    return [list $worst $where]
}

# Cell and wire figures of the tree
set node_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_buffer sky130_fd_sc_hd__clkbuf_16
# Leaves of 16 registers keep the clock-pin slew at tt under the sign-off's 150 ps with room for the routed wire,
# which leaves of 24 did not.
set leaf_size 16
set leaf_span 160.0
set bottom_fanout 24
# Every clkbuf_16 stage costs about 0.3 ns at ss whatever it drives, so stages are few and long. A stage drives
# at most 1,200 um of wire (about 0.2 pF on placement estimates, 0.3 ns of slew at ss), which leaves room for the
# routed nets' extra capacitance under 0.8 ns.
set segment_length 1200.0

# Buffers are kept out of the macros and their halos. A point inside one moves to the nearest free edge.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {5 * $dbu}]
        lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
# Macro rows: the extent of the macros that share a lower edge.
set rows {}
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {[dict exists $rows $y0]} {
        lassign [dict get $rows $y0] row_x0 row_y0 row_x1 row_y1
        dict set rows $y0 [list [expr {min($row_x0, $x0)}] $y0 [expr {max($row_x1, $x1)}] [expr {max($row_y1, $y1)}]]
    } else {
        dict set rows $y0 $box
    }
}
set macro_rows [dict values $rows]

set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] + 2 * $dbu}] [expr {[$core yMin] + 2 * $dbu}] \
                  [expr {[$core xMax] - 10 * $dbu}] [expr {[$core yMax] - 4 * $dbu}]]
proc clear_of_macros {x y} {
    lassign $::core_box x0 y0 x1 y1
    set x [expr {min(max($x, $x0), $x1)}]
    set y [expr {min(max($y, $y0), $y1)}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
        set best [lindex [lsort -integer -index 0 [lmap move $moves {
            list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move
        }]] 0]
        set x [expr {$x + [lindex $best 1]}]
        set y [expr {$y + [lindex $best 2]}]
    }
    return [list $x $y]
}

# Point at a distance along a path of corner points.
proc point_along {points distance} {
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq ""} break
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length && $length > 0} {
            set fraction [expr {double($distance) / $length}]
            return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lrange $points end-1 end]
}

proc path_length {points} {
    set length 0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq ""} break
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# Clock buffer at a point, fed from a net; returns its output net. Clock nets keep the default routing rule:
# a non-default rule stopped the later repair (ODB-0445) and the global route of the clock nets (GRT-0183).
# A net must not share its buffer's name: SPEF names a net's inner nodes NET:N, which the timer then reads as pin
# N of that instance and drops (STA-1652 on every clock net of run full-7).
proc add_buffer {master name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation {*}[clear_of_macros $x $y]
    $inst setPlacementStatus PLACED
    return $net
}

# Recursive bisection of {x y payload} items into count groups of about equal size, each cut across the longer
# side of its items.
proc split_items {items count} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set first [expr {$count / 2}]
    set cut [expr {min([llength $sorted] - 1, max(1, round([llength $sorted] * $first / double($count))))}]
    # Items on both sides of a macro row part at that row, so that no branch below crosses it.
    foreach row $::macro_rows {
        lassign $row x0 y0 x1 y1
        set below 0
        set above 0
        foreach item $items {
            lassign $item x y
            if {$x < $x0 || $x > $x1} continue
            if {$y < $y0} { incr below } elseif {$y > $y1} { incr above }
        }
        if {min($below, $above) < 0.1 * [llength $items]} continue
        set sorted [lsort -integer -index 1 $items]
        set cut 0
        while {[lindex $sorted $cut 1] < $y0} {
            incr cut
        }
        set first [expr {min($count - 1, max(1, round($count * $cut / double([llength $items]))))}]
        break
    }
    return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                [split_items [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc span {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Sinks in groups of at most leaf_size, and a group that still spans more than leaf_span is halved again, so
# that no leaf net reaches across a macro row.
proc leaf_groups {sinks {count 0}} {
    if {$count == 0} {
        set count [expr {int(ceil([llength $sinks] / double($::leaf_size)))}]
    }
    set groups {}
    foreach group [split_items $sinks $count] {
        if {[llength $group] > 1 && [span $group] > $::leaf_span * $::dbu} {
            lappend groups {*}[leaf_groups $group 2]
        } else {
            lappend groups $group
        }
    }
    return $groups
}

proc centroid {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    return [list [expr {round($sum_x / [llength $items])}] [expr {round($sum_y / [llength $items])}]]
}

# Plan of the distribution over the leaf drivers: at each level the leaves of a node split into fanout groups
# of equal count, and a node stands at the middle of its children, so that the branches of a node carry about
# the same wire. Node: {x y children}, where the children of a bottom node are its leaves.
proc plan_node {leaves fanouts} {
    if {[llength $fanouts] == 0} {
        return [list {*}[centroid $leaves] [list leaves $leaves]]
    }
    set children [lmap part [split_items $leaves [lindex $fanouts 0]] { plan_node $part [lrange $fanouts 1 end] }]
    return [list {*}[centroid $children] [list nodes $children]]
}

# Largest wire that one node of each level drives to its children, as the sum of its edges.
proc node_wires {plan level} {
    lassign $plan x y children
    lassign $children kind items
    if {$kind ne "nodes"} return
    set wire 0
    foreach child $items {
        lassign $child cx cy
        incr wire [expr {abs($cx - $x) + abs($cy - $y)}]
        node_wires $child [expr {$level + 1}]
    }
    if {![dict exists $::node_wire $level] || [dict get $::node_wire $level] < $wire} {
        dict set ::node_wire $level $wire
    }
}

# Where a node of a level drives more than segment_length of wire, every edge of that level gets the same number
# of repeaters, spaced along an L (across first, then up or down), so that every path from the root passes the
# same number of stages.
proc build_node {plan level input clock} {
    lassign $plan x y children
    lassign $children kind items
    # A bottom node whose leaves would take more than segment_length of wire becomes several buffers side by side,
    # each driving its share of the leaves, so that the net above it does not grow.
    if {$kind eq "leaves"} {
        set wire 0
        foreach leaf $items {
            lassign $leaf leaf_x leaf_y
            incr wire [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        }
        foreach part [split_items $items [expr {max(1, int(ceil($wire / ($::segment_length * $::dbu))))}]] {
            set net [add_buffer $::node_buffer ${clock}_node_${level}_[incr ::node_count] $x $y $input]
            foreach leaf $part {
                [lindex $leaf 2] connect $net
            }
        }
        return
    }
    set net [add_buffer $::node_buffer ${clock}_node_${level}_[incr ::node_count] $x $y $input]
    foreach child $items {
        lassign $child cx cy
        set feed $net
        set repeaters [expr {max(0, int(ceil([dict get $::node_wire $level] / ($::segment_length * $::dbu))) - 1)}]
        set route [list $x $y $cx $y $cx $cy]
        for {set index 1} {$index <= $repeaters} {incr index} {
            lassign [point_along $route [expr {[path_length $route] * $index / ($repeaters + 1.0)}]] px py
            set feed [add_buffer $::node_buffer ${clock}_repeater_${level}_[incr ::repeater_count] $px $py $feed]
        }
        build_node $child [expr {$level + 1}] $feed $clock
    }
}

# Data buffers that placement left on a clock port's net come out first, so that the tree below sees every sink.
foreach clock_port {clk_pix clk_reg} {
    set names {}
    foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sky130_fd_sc_hd__buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            lappend names [[$iterm getInst] getName]
        }
    }
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    puts "cts: $clock_port port net: [llength $names] data buffers removed"
}

# Each clock's tree: leaves, distribution, trunk
set ::node_count 0
set ::repeater_count 0
set leaf_count 0
set gate_count 0
set balanced {}
foreach clock_port {clk_pix clk_reg} {
    set bterm [$block findBTerm $clock_port]
    set port_net [$bterm getNet]

    # sinks by query: registers and macro clock pins on the port net, and the registers behind each clock gate
    set free {}
    set gates {}
    set macro_pins {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            lappend gates $inst
        } elseif {[[$inst getMaster] isBlock]} {
            lappend macro_pins $iterm
        } else {
            lappend free [list {*}[center [$iterm getBBox]] $iterm]
        }
    }

    # Free-running leaves: a clkbuf_16 at the middle of each group of at most leaf_size sinks. Every macro clock pin
    # has a clkbuf_8 of its own beside it, behind its clock gate or straight from the port, since a wire to the pin
    # across the macro's halo would miss the clock-pin slew limit. The balance below brings both to the latency of
    # the registers.
    set leaves {}
    foreach iterm $macro_pins {
        lassign [center [$iterm getBBox]] x y
        set net [add_buffer sky130_fd_sc_hd__clkbuf_8 ${clock_port}_macro_[incr leaf_count] $x $y $port_net]
        $iterm disconnect
        $iterm connect $net
        set inst [[output_driver $net] getInst]
        lappend leaves [list {*}[center [$inst getBBox]] [$inst findITerm A]]
        lappend balanced [list $clock_port [$inst findITerm A] [output_driver $net]]
    }
    foreach group [leaf_groups $free] {
        lassign [centroid $group] x y
        set net [add_buffer $leaf_buffer ${clock_port}_leaf_[incr leaf_count] $x $y $port_net]
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $net
        }
        set inst [[output_driver $net] getInst]
        lappend leaves [list {*}[center [$inst getBBox]] [$inst findITerm A]]
        lappend balanced [list $clock_port [$inst findITerm A] [output_driver $net]]
    }

    # Gated leaves: each clock gate is cloned once for each group of its registers, and the clone stands at the
    # group's middle and drives a leaf buffer there, so that gated registers part from the free-running ones only
    # at the last levels. A clock gate cannot drive a whole group within the clock-pin slew limit itself. Clones
    # share the gate's enable and test enable.
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [list {*}[center [$iterm getBBox]] $iterm]
            }
        }
        set groups [leaf_groups $sinks]
        foreach group $groups index [lsearch -all $groups *] {
            lassign [centroid $group] x y
            if {$index == 0} {
                set clone $gate
            } else {
                set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
                foreach pin {GATE SCE} {
                    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                incr gate_count
            }
            if {$index == 0} {
                set clone_net $gated_net
            } else {
                set clone_net [odb::dbNet_create $block [$gated_net getName]_$index]
                [$clone findITerm GCLK] connect $clone_net
            }
            $clone_net setSigType CLOCK
            $clone setLocation {*}[clear_of_macros $x $y]
            $clone setPlacementStatus PLACED
            set buffer $leaf_buffer
            set role leaf
            foreach sink $group {
                if {[[[[lindex $sink 2] getInst] getMaster] isBlock]} {
                    set buffer sky130_fd_sc_hd__clkbuf_8
                    set role macro
                }
            }
            set net [add_buffer $buffer ${clock_port}_${role}_[incr leaf_count] $x $y $clone_net]
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
            lappend leaves [list {*}[center [$clone getBBox]] [$clone findITerm CLK]]
            lappend balanced [list $clock_port [$clone findITerm CLK] [output_driver $net]]
        }
        puts "cts: [$gate getName] cloned into [llength $groups] gates"
    }
    foreach leaf $leaves {
        [lindex $leaf 2] disconnect
    }

    # distribution
    # Two-way splits in the top three levels, where the wires are long, four-way below, until a bottom node drives
    # at most bottom_fanout leaves.
    set fanouts {}
    set groups 1
    while {[llength $leaves] > $groups * $bottom_fanout} {
        set fanout [expr {$groups < 8 ? 2 : 4}]
        lappend fanouts $fanout
        set groups [expr {$groups * $fanout}]
    }
    set plan [plan_node $leaves $fanouts]
    set ::node_wire {}
    node_wires $plan 0
    lassign $plan root_x root_y
    lassign [clear_of_macros $root_x $root_y] root_x root_y

    # The trunk runs from the port to the root along the middle of the free band between macro rows that lies
    # nearest to the root's height, with a buffer at the port and one every segment_length.
    lassign [center [$bterm getBBox]] port_x port_y
    set bands [list [list [lindex $::core_box 1] [lindex $::core_box 3]]]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 < min($port_x, $root_x) || $x0 > max($port_x, $root_x)} continue
        set cut {}
        foreach band $bands {
            lassign $band low high
            if {$y0 > $low} { lappend cut [list $low [expr {min($high, $y0)}]] }
            if {$y1 < $high} { lappend cut [list [expr {max($low, $y1)}] $high] }
        }
        set bands {}
        foreach band $cut {
            if {[lindex $band 1] > [lindex $band 0]} { lappend bands $band }
        }
    }
    set band_y [lindex [lsort -integer -index 0 [lmap band $bands {
        set middle [expr {([lindex $band 0] + [lindex $band 1]) / 2}]
        list [expr {abs($middle - $root_y)}] $middle
    }]] 0 1]
    set route [list $port_x $port_y $port_x $band_y $root_x $band_y $root_x $root_y]
    set stages [expr {int(ceil([path_length $route] / ($segment_length * $dbu)))}]
    set feed $port_net
    for {set index 0} {$index < $stages} {incr index} {
        lassign [point_along $route [expr {[path_length $route] * $index / double($stages)}]] x y
        set feed [add_buffer $node_buffer ${clock_port}_trunk_$index $x $y $feed]
    }
    build_node [lreplace $plan 0 1 $root_x $root_y] 0 $feed $clock_port
    puts [format "cts: %s tree: %d free-running sinks, %d leaves, fanouts %s under the root, %d trunk buffers, root at (%.0f, %.0f)" \
              $clock_port [llength $free] [llength $leaves] $fanouts $stages \
              [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
    puts "cts: $clock_port largest node wire by level (um): [dict map {level length} $::node_wire { expr {round($length / double($dbu))} }]"
}
puts "cts: $leaf_count leaf buffers, $::node_count node buffers, $::repeater_count repeaters, $gate_count clock gates added"

# Clones share their gate's test-enable tie, whose net would then run between clones hundreds of microns apart,
# with no diffusion but the tie's to protect the gates: each load of a tie gets a tie cell of its own beside it.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Port budgets and latencies count from the built tree from here on.
set ::clock_tree_built 1
read_sdc $::sdc_file
estimate_parasitics -placement

# latency balance
# Node loads and wires differ from branch to branch and a clock gate adds a stage, so the leaves come out of the
# distribution up to about a nanosecond apart at ss. Each leaf that is early by more than half a delay stage on
# the latest leaf of its clock gets clkbuf_2 stages in front of it, one for each delay_stage, beside it.
set delay_buffer sky130_fd_sc_hd__clkbuf_2
set delay_stage 0.25
sta::find_requireds
set latest {}
set arrivals {}
foreach entry $balanced {
    lassign $entry clock input output
    set pin [sta::find_pin "[[$output getInst] getName]/[[$output getMTerm] getName]"]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no clock arrives at [get_full_name $pin]"
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    lappend arrivals $arrival
    if {![dict exists $latest $clock] || [dict get $latest $clock] < $arrival} {
        dict set latest $clock $arrival
    }
}
set delay_count 0
foreach entry $balanced arrival $arrivals {
    lassign $entry clock input output
    set stages [expr {int(round(([dict get $latest $clock] - $arrival) / $delay_stage))}]
    if {$stages == 0} continue
    set net [$input getNet]
    $input disconnect
    lassign [[$input getInst] getLocation] x y
    for {set index 0} {$index < $stages} {incr index} {
        set net [add_buffer $delay_buffer ${clock}_delay_[incr delay_count] $x $y $net]
    }
    $input connect $net
}
puts "cts: $delay_count delay stages in front of leaves (latest leaf: $latest)"
detailed_placement
estimate_parasitics -placement

# figures after the tree
set clock_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        lappend clock_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}
proc report_tree {label} {
    lassign [worst_slew $::clock_pins $::slow_corner] slew where
    puts [format "cts %s: worst clock-net slew at %s %.3f ns (%s)" $label $::slow_corner $slew $where]
    # B may not touch the tree, so a tree over its transition limit on estimates stops the flow here.
    if {$slew > 0.8} {
        error "clock-net slew $slew ns at $where over 0.8 ns"
    }
    foreach corner [list $::slow_corner $::fast_corner] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
        }
        puts [format "cts %s: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $label $corner {*}$figures]
    }
}
report_tree tree

# Shift paths run from each Q to the next SCD and need hold repair too, so scan_en is
# left free while timing is repaired and held low again for the reports.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree repaired
foreach corner [list $::slow_corner $::fast_corner] side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        >> [file join $::build cts_timing.rpt]
}

save_stage cts
