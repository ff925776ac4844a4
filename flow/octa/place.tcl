# octa: global placement, repair, detailed placement, placed timing
source [file join flow octa setup.tcl]
# Placement repairs and reports at the slow corner alone: at 40,000 cells each loaded corner adds about half an
# hour to repair_design, and hold is not judged before the clock tree.
load_stage pdn $::slow_corner

# step times for the log
set ::place_start [clock seconds]
proc step_time {step} {
    puts "place: $step done at [expr {[clock seconds] - $::place_start}] s"
}

set_routing_layers -signal met1-met4 -clock met3-met4

# The functional SDC holds the test controls constant, and repair_design leaves constant nets alone, so scan_en
# would reach 6,000 flops unbuffered. They are freed here, as they switch in shift mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Delay cells are left to hold repair: the resizer would otherwise take them as the smallest buffers.
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# ports
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# ties next to their loads, placed with them
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
step_time ties

source [file join flow octa anchor_flops.tcl]
step_time anchors

# Units and their regions
# Synthesis flattens the design and only registers keep their unit's name, so every other cell joins the unit of
# the registers nearest to it through its nets: a breadth-first search from all registers at once, each cell
# taking the unit most of its nearer neighbours belong to. Nets of more than 40 pins (enables, resets, scan enable)
# are not followed.
set block [ord::get_db_block]
set neighbours [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] > 40} continue
    set members {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} { lappend members $inst }
    }
    foreach inst $members {
        foreach other $members {
            if {$other ne $inst} { dict lappend neighbours $inst $other }
        }
    }
}
set unit_of [dict create]
set frontier {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^(u_mem\.u_[a-z]+[0-9]|u_[a-z_]+)\.} [$inst getName] -> unit]} {
        dict set unit_of $inst $unit
        lappend frontier $inst
    }
}
while {[llength $frontier]} {
    set votes [dict create]
    foreach inst $frontier {
        if {![dict exists $neighbours $inst]} continue
        set unit [dict get $unit_of $inst]
        foreach other [dict get $neighbours $inst] {
            if {![dict exists $unit_of $other]} { dict incr votes "$other $unit" }
        }
    }
    set best [dict create]
    dict for {key count} $votes {
        lassign $key inst unit
        if {![dict exists $best $inst] || $count > [lindex [dict get $best $inst] 1]} {
            dict set best $inst [list $unit $count]
        }
    }
    set frontier {}
    dict for {inst choice} $best {
        dict set unit_of $inst [lindex $choice 0]
        lappend frontier $inst
    }
}

set unit_region {u_correlator correlator u_peak correlator u_warp warp u_differential differential}

# Initial placement by wirelength alone. Each unit with a region is then moved into it, keeping its own layout
# (its middle 90% scaled onto the region), and the spreading starts from there. The regions are not fences: the
# placer refused fences of three times the units' cell area (GPL-0301), and the resizer's buffers join no group.
global_placement -skip_nesterov_place -density 0.4
step_time initial_placement

proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set members {}
    dict for {inst unit} $unit_of {
        if {[dict exists $unit_region $unit] && [dict get $unit_region $unit] eq [$region getName] && ![$inst isFixed]} {
            lappend members $inst
        }
    }
    set xs {}
    set ys {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x0 [percentile $xs 0.05]
    set x1 [expr {max([percentile $xs 0.95], $x0 + 1)}]
    set y0 [percentile $ys 0.05]
    set y1 [expr {max([percentile $ys 0.95], $y0 + 1)}]
    foreach inst $members x $xs y $ys {
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set fx [expr {min(1.0, max(0.0, double($x - $x0) / ($x1 - $x0)))}]
        set fy [expr {min(1.0, max(0.0, double($y - $y0) / ($y1 - $y0)))}]
        set nx [expr {int([$box xMin] + $fx * ([$box xMax] - [$box xMin] - $width))}]
        set ny [expr {int([$box yMin] + $fy * ([$box yMax] - [$box yMin] - $height))}]
        $inst setLocation $nx $ny
    }
    puts "place: [llength $members] cells moved into region [$region getName]"
    odb::dbRegion_destroy $region
}

# Density 0.4 lets each unit gather near its pins and macros instead of spreading over the whole strip. Denser
# clusters at the reference pins and at the current macros' port 0 overflowed their met1 and met3 tracks (0.6 and
# 0.5 left 8,381 and 3,680 tracks). The routing-layer adjustments are set only before global routing: the placer
# reads them too and would inflate every cell. There is no timing-driven reweighting: each reweighting runs
# repair_design and then rebuffers every driver inside the placer, which took about 20 of placement's 25 minutes at
# 4 threads. Placement repairs once, after spreading, and setup repair follows.
global_placement -skip_initial_place -density 0.4
step_time global_placement

# The wrapper flops are held only through global placement: repair may upsize them, and legalization must then be
# free to move them by a few sites.
foreach flop $anchored_flops {
    $flop setPlacementStatus PLACED
}
save_stage global_place

# High-fanout nets
# The scan enable reaches 6,000 flops and the pixel reset 660. The resizer estimates a net's parasitics again
# whenever one of its pins changes, so with these nets whole, each flop that repair_design touched cost a full
# estimate of one of them, and repair took over ten minutes. Every signal net of 300 pins or more, clocks aside, is
# first split into one buffer for each 150 um square that holds its loads, placed at their centre, and
# repair_design then buffers the short nets.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set grid [expr {150 * [$block getDbUnitsPerMicron]}]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 300} continue
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK CLK_N clk0 clk1}} {
            set clock 1
            break
        }
    }
    if {$clock} continue
    set clusters [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend clusters "[expr {$x / $grid}] [expr {$y / $grid}]" $iterm
    }
    set before $split
    dict for {square loads} $clusters {
        if {[llength $loads] < 2} continue
        set x 0
        set y 0
        foreach load $loads {
            lassign [[$load getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        incr split
        set buffer [odb::dbInst_create $block $buffer_master split_buffer_$split]
        set branch [odb::dbNet_create $block split_net_$split]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach load $loads {
            $load disconnect
            $load connect $branch
        }
        $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
    }
    puts "place: [$net getName] split by [expr {$split - $before}] buffers"
}
step_time split

# repair
estimate_parasitics -placement
# A 33% slew margin repairs data nets to 0.8 ns, the transition limit of revision B, which cannot touch most of them.
# The long buses along the macro rows get buf_8 repeaters at most: with buf_12 allowed they took 1,108 of them
# (22,000 um2 in run full-11), and smaller ones at a closer spacing meet the same limit in less area.
set_dont_use {sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkbuf_16}
repair_design -slew_margin 33 -cap_margin 10
unset_dont_use {sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkbuf_16}
step_time repair_design
# Nets whose driver is a constant of the netlist itself are left alone by repair_design; over B's 0.8 ns their
# loads take ties of their own (kit.tcl). The test controls are still free here.
tie_constant_loads 0.8
step_time tie_constant_loads

# legalize
detailed_placement
step_time detailed_placement

# Setup repair on the legal placement's estimates, in functional mode, and legalization of what it changed.
# Repaired before legalization instead, the worst path went from +0.112 ns to -0.221 ns once legalized.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
optimize_mirroring
step_time repair_timing
check_placement -verbose
# repair buffers and ties join the supply nets
global_connect

save_stage place
write_def [file join $::build place.def]

# placed timing at the slow corner
estimate_parasitics -placement
report_stage_timing place $::slow_corner [file join $::build place_timing.rpt]
report_design_area
step_time report
set channel [open [file join $::build place_area.rpt] w]
puts $channel [format "std_cell_area_um2 %.1f" [std_cell_area]]
puts $channel [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
close $channel
