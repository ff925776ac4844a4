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

# Flops on a net, also behind buffers that repair may have put on it.
proc register_loads {net depth} {
    set flops {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend flops $inst
        } elseif {$depth > 0 && [regexp {__(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} {
            lappend flops {*}[register_loads [[$inst findITerm X] getNet] [expr {$depth - 1}]]
        }
    }
    return $flops
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Macro clock pins leave the tree builder, which would give them a tree of their own
# and clock them well ahead of their registers. They are hung back on the tree below.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set driver [output_driver $net]
        if {$driver ne "NULL" && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lappend macro_pins [list $inst $pin [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_pins] macro clock pins held out of the tree"

# tree
repair_clock_inverters
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# The tree's own non-default rules stop later repair (ODB-0445) and global routing
# of the clock nets (GRT-0183), so the clock nets take the default rule.
# Leaves of at most 12 sinks within 40 um, driven by clkbuf_8 or larger, keep the clock-pin slew under the
# 150 ps sign-off limit at the typical corner: clusters of 20 on clkbuf_4 reached 206 ps.
clock_tree_synthesis \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 40 \
    -distance_between_buffers 250 \
    -apply_ndr none \
    -repair_clock_nets

# With the fitted wire capacitance, the tree builder's -repair_clock_nets finds the 3.4 mm net from the west-edge
# port to the root too long and buffers it with data buffers (run rc-1: six buf_8 and buf_12, one at 0.86 ns and
# 350 fF at ss). The trunk below is built for that net with clock buffers, so those buffers come out first.
foreach clock_port {clk_pix clk_reg} {
    set names {}
    set nets [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sky130_fd_sc_hd__buf_[0-9]+$} [[$inst getMaster] getName]]} {
                lappend names [$inst getName]
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    puts "cts: $clock_port port net: [llength $names] data buffers removed ([join $names { }])"
}

# Each macro clock pin gets a buffer of its own beside the pin, driven from the same
# net as the leaf buffer of the registers that capture its read data, so the macro
# and its registers see the same latency.
set macro_buffers 0
set macro_clock_net [dict create]
foreach entry $macro_pins {
    lassign $entry inst pin old_net
    set port [string index $pin end]
    set leaf_count [dict create]
    foreach iterm [$inst getITerms] {
        if {![string match "dout$port\\\[*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach flop [register_loads [$iterm getNet] 3] {
            set clock_net [[$flop findITerm CLK] getNet]
            if {$clock_net ne "NULL" && [$clock_net getSigType] eq "CLOCK"} {
                dict incr leaf_count [$clock_net getName]
            }
        }
    }
    set pin_location [center [[$inst findITerm $pin] getBBox]]
    # A port without read registers (port 1 of the current macros, deselected) gets a buffer beside the one
    # of port 0 of its own macro, on the same feed: a gated leaf nearby would make its clock depend on a gate
    # enable, and one buffer for both pins would drive a wire across the macro.
    if {[dict size $leaf_count] == 0 && [dict exists $macro_clock_net [$inst getName]]} {
        set leaf_count [dict create [[dict get $macro_clock_net [$inst getName]] getName] 1]
    }
    if {[dict size $leaf_count] == 0} {
        # no read register: the leaf net whose driver is nearest the pin
        set best_distance -1
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver [output_driver $net]
            if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]
                || [string match clkbuf_macro_* [[$driver getInst] getName]]} {
                continue
            }
            lassign [center [[$driver getInst] getBBox]] x y
            set distance [expr {abs($x - [lindex $pin_location 0]) + abs($y - [lindex $pin_location 1])}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set leaf_count [dict create [$net getName] 1]
            }
        }
    }
    puts "cts: [$inst getName]/$pin read registers by leaf: $leaf_count"
    set leaf_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]
    set leaf_driver [output_driver [$block findNet $leaf_net]]
    set driver_inst [$leaf_driver getInst]
    set feed NULL
    foreach name {A CLK} {
        if {[$driver_inst findITerm $name] ne "NULL"} {
            set feed [[$driver_inst findITerm $name] getNet]
            break
        }
    }
    set name "clkbuf_macro_[incr macro_buffers]"
    set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
    set net [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    [$inst findITerm $pin] connect $net
    if {$pin eq "clk0"} {
        dict set macro_clock_net [$inst getName] $net
    }
    $buffer setLocation {*}$pin_location
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName]/$pin beside [$driver_inst getName] (leaf $leaf_net)"
}
# The SDC drives each clock port from a small buffer and the tree's root sits in the
# middle of its sinks, so the wire from the west edge to the root becomes a trunk of
# strong buffers, one every 400 um or less. The tree builder skips a net that already
# has a clock buffer, hence after the tree. Buffers go in from the root back to the pin.
set trunk_step 400.0
foreach clock_port {clk_pix clk_reg} {
    set bterm [$block findBTerm $clock_port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    # The trunk heads for the middle of the roots that the port drives (the register tree and the clock gates).
    lassign [center [$bterm getBBox]] x0 y0
    set x1 0
    set y1 0
    foreach load $loads {
        lassign [center [$load getBBox]] x y
        set x1 [expr {$x1 + $x / [llength $loads]}]
        set y1 [expr {$y1 + $y / [llength $loads]}]
    }
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set count [expr {max(1, int(ceil($length / $trunk_step)))}]
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        set fraction [expr {double($index) / $count}]
        set x [expr {($x0 + $fraction * ($x1 - $x0)) / double($dbu)}]
        set y [expr {($y0 + $fraction * ($y1 - $y0)) / double($dbu)}]
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
            -location [list $x $y] -buffer_name ${clock_port}_trunk_$index -net_name ${clock_port}_trunk_$index
    }
    puts [format "cts: %s trunk of %d buffers over %.0f um" $clock_port $count $length]
}
foreach net [$block getNets] {
    if {[string match *_trunk_* [$net getName]]} {
        $net setSigType CLOCK
    }
}

# The tree builder hangs some lone sinks straight on a branch net that spans hundreds of microns, where the
# clock-pin slew reached 0.47 ns at the typical corner. Each such register gets a leaf buffer of its own.
set lone_registers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match *clkbuf* [$master getName]]} {
            incr buffers
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *clkgate* [$master getName]]
                  && [regexp {__s?df} [$master getName]]} {
            lappend registers $iterm
        }
    }
    if {$buffers > 0} {
        lappend lone_registers {*}$registers
    }
}
set lone_leaves 0
foreach iterm $lone_registers {
    lassign [center [$iterm getBBox]] x y
    insert_buffer -load_pins [get_pins "[[$iterm getInst] getName]/CLK"] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_lone_[incr lone_leaves] -net_name clknet_lone_$lone_leaves
}
foreach net [$block getNets] {
    if {[string match clknet_lone_* [$net getName]]} {
        $net setSigType CLOCK
    }
}
puts "cts: $lone_leaves registers on branch nets given a leaf buffer"

# The tree builder gives a clock with few sinks leaf nets that can span a millimetre (clk_reg's reached from mid-strip
# to the reset synchronizer at the west edge, at 0.24 ns of clock-pin slew at the typical corner). Registers more than
# 100 um from their leaf driver are grouped within 60 um, and each group gets a buffer of its own at its centre.
set clock_nets {}
foreach inst [$block getInsts] {
    if {![regexp {__s?df} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        dict set clock_nets [$net getName] $net
    }
}
set far_groups {}
foreach net [dict values $clock_nets] {
    set driver [output_driver $net]
    if {$driver eq "NULL"} continue
    lassign [center [$driver getBBox]] driver_x driver_y
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {![regexp {__s?df} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [center [$iterm getBBox]] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= 100 * $dbu} continue
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] seed_x seed_y pins
            if {abs($x - $seed_x) + abs($y - $seed_y) <= 60 * $dbu} {
                lset groups $index 2 [concat $pins [list $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $iterm]]
        }
    }
    foreach group $groups {
        lappend far_groups [lindex $group 2]
    }
}
set far_leaves 0
foreach pins $far_groups {
    set sum_x 0.0
    set sum_y 0.0
    set loads {}
    foreach iterm $pins {
        lassign [center [$iterm getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend loads [get_pins "[[$iterm getInst] getName]/CLK"]
    }
    set count [llength $pins]
    insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
        -buffer_name clkbuf_far_[incr far_leaves] -net_name clknet_far_$far_leaves
}
foreach net [$block getNets] {
    if {[string match clknet_far_* [$net getName]]} {
        $net setSigType CLOCK
    }
}
puts "cts: $far_leaves groups of registers far from their leaf driver given a buffer"

# Branch nets of the tree: the tree builder balances latency, not transition. Two of full-5's branch nets reached
# 1.04 and 0.96 ns at ss after routing, against the 0.8 ns that B may not repair, and one gated level drives 28
# clkbuf_16 from one. A net whose worst load pin is over the limit on placement estimates keeps its driver for the
# loads nearest to it, and the others, split off by two-means on their places, take a second buffer of the same
# size at their centre, fed from the driver's own input net. Passes repeat while a net is over, since the feeding
# net grows. Routed, these nets carried twice their estimated wire capacitance, hence a limit of about half.
proc split_slow_clock_nets {corner limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        estimate_parasitics -placement
        sta::find_delays
        set slow {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [output_driver $net]
            if {$driver eq "NULL"} continue
            set master [[$driver getInst] getMaster]
            if {![string match *clkbuf* [$master getName]] && ![string match *clkinv* [$master getName]]} continue
            set pins {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                }
            }
            if {[llength $pins] < 2} continue
            lassign [worst_slew $pins $corner] slew where
            if {$slew > $limit} {
                lappend slow [list $net $slew]
            }
        }
        if {[llength $slow] == 0} break
        foreach entry $slow {
            lassign $entry net slew
            set driver [output_driver $net]
            set driver_inst [$driver getInst]
            set input NULL
            foreach input_name {A CLK} {
                if {[$driver_inst findITerm $input_name] ne "NULL"} {
                    set input [[$driver_inst findITerm $input_name] getNet]
                    break
                }
            }
            if {$input eq "NULL"} continue
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [list $iterm {*}[center [$iterm getBBox]]]
                }
            }
            # two-means: seeds at the load nearest to the driver and the load farthest from it
            lassign [center [$driver getBBox]] dx dy
            set sorted [lsort -real -index 0 [lmap load $loads {
                list [expr {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy)}] {*}$load
            }]]
            set near [lrange [lindex $sorted 0] 2 3]
            set far [lrange [lindex $sorted end] 2 3]
            for {set round 0} {$round < 10} {incr round} {
                set groups [list {} {}]
                foreach load $loads {
                    lassign $load iterm x y
                    set d0 [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
                    set d1 [expr {abs($x - [lindex $far 0]) + abs($y - [lindex $far 1])}]
                    set side [expr {$d1 < $d0}]
                    lset groups $side [concat [lindex $groups $side] [list $load]]
                }
                set centres {}
                foreach group $groups {
                    set sx 0.0; set sy 0.0
                    foreach load $group { set sx [expr {$sx + [lindex $load 1]}]; set sy [expr {$sy + [lindex $load 2]}] }
                    set count [expr {max(1, [llength $group])}]
                    lappend centres [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
                }
                lassign $centres near far
            }
            if {[llength [lindex $groups 1]] == 0 || [llength [lindex $groups 0]] == 0} continue
            set index [incr split]
            set buffer [odb::dbInst_create $block [$driver_inst getMaster] clkbuf_split_$index]
            set new_net [odb::dbNet_create $block clknet_split_$index]
            $new_net setSigType CLOCK
            [$buffer findITerm $input_name] connect $input
            [$buffer findITerm [[$driver getMTerm] getName]] connect $new_net
            foreach load [lindex $groups 1] {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $new_net
            }
            $buffer setLocation {*}$far
            $buffer setPlacementStatus PLACED
            puts [format "cts: %s %.3f ns at %s, %d of %d loads to clkbuf_split_%d" [$net getName] $slew $corner \
                      [llength [lindex $groups 1]] [llength $loads] $index]
        }
    }
    return $split
}
set split_nets [split_slow_clock_nets $::slow_corner 0.4]
puts "cts: $split_nets clock nets split"

global_connect
detailed_placement

# Port budgets and latencies count from the built tree from here on.
set ::clock_tree_built 1
read_sdc $::sdc_file
estimate_parasitics -placement

# figures after the tree
set typical_corner [lsearch -inline [dict keys $::corners] tt*]
set register_clock_pins [all_registers -clock_pins]
set macro_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "is_macro==true" *] -filter "name=~clk*"]
if {[llength $macro_clock_pins] == 0} {
    set macro_clock_pins {}
    foreach entry $macro_pins {
        lappend macro_clock_pins [get_pins "[[lindex $entry 0] getName]/[lindex $entry 1]"]
    }
}
proc report_tree {label} {
    upvar register_clock_pins register_clock_pins macro_clock_pins macro_clock_pins typical_corner typical_corner
    report_clock_skew -setup
    report_clock_skew -hold
    report_clock_latency
    lassign [worst_slew $register_clock_pins $::slow_corner] slew where
    puts [format "cts %s: worst register clock-pin slew at %s %.3f ns (%s)" $label $::slow_corner $slew $where]
    lassign [worst_slew $register_clock_pins $typical_corner] slew where
    puts [format "cts %s: worst register clock-pin slew at %s %.3f ns (%s)" $label $typical_corner $slew $where]
    if {[llength $macro_clock_pins] > 0} {
        lassign [worst_slew $macro_clock_pins $::slow_corner] slew where
        puts [format "cts %s: worst macro clock-pin slew at %s %.3f ns (%s)" $label $::slow_corner $slew $where]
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
