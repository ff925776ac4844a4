# octa revision B: hold and transition ECO on the routed database of revision A
source [file join flow octa setup.tcl]
source [file join flow lib eco.tcl]
source [file join flow lib split.tcl]

# Hold misses at one corner, as {slack endpoint}.
proc hold_misses {corner} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack < 0} {
            lappend misses [list $slack [get_full_name [$path pin]]]
        }
    }
    return [lsort -real -index 0 $misses]
}

# Shift mode is timed as the functional SDC with both test controls high. The two SDCs differ
# otherwise only in clock periods, which a hold check does not see.
proc limit_figures {} {
    set figures [dict create slew [slew_violations $::slow_corner 0.8 0.8]]
    foreach corner [dict keys $::corners] {
        dict set figures func:$corner [hold_misses $corner]
    }
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
    foreach corner [dict keys $::corners] {
        dict set figures shift:$corner [hold_misses $corner]
    }
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    return $figures
}

proc hold_modes {} {
    set modes {}
    foreach mode {func shift} {
        foreach corner [dict keys $::corners] {
            lappend modes $mode:$corner
        }
    }
    return $modes
}

proc count_class {violations class} {
    return [llength [lsearch -all -exact -index 0 $violations $class]]
}

proc write_limits_report {file title figures parasitics} {
    set channel [open $file w]
    puts $channel $title
    puts $channel "parasitics: $parasitics"
    puts $channel ""
    set slew [dict get $figures slew]
    puts $channel "Nets over the 0.8 ns transition limit at $::slow_corner"
    puts $channel [format "  clock nets  %6d" [count_class $slew clock]]
    puts $channel [format "  data nets   %6d" [count_class $slew data]]
    puts $channel ""
    puts $channel "Hold misses with 60 ps uncertainty"
    puts $channel [format "  %-20s %9s %10s %10s" mode endpoints "WNS (ns)" "TNS (ns)"]
    foreach mode [hold_modes] {
        set misses [dict get $figures $mode]
        set total 0.0
        foreach miss $misses {
            set total [expr {$total + [lindex $miss 0]}]
        }
        set worst [expr {[llength $misses] ? [lindex $misses 0 0] : 0.0}]
        puts $channel [format "  %-20s %9d %10.3f %10.3f" $mode [llength $misses] $worst $total]
    }
    puts $channel ""
    puts $channel "Nets over the limit"
    puts $channel [format "  %-6s %9s  %s" class "slew (ns)" net]
    foreach entry $slew {
        puts $channel [format "  %-6s %9.3f  %s" {*}$entry]
    }
    puts $channel ""
    puts $channel "Hold endpoints missed"
    puts $channel [format "  %-20s %10s  %s" mode "slack (ns)" endpoint]
    foreach mode [hold_modes] {
        foreach miss [dict get $figures $mode] {
            puts $channel [format "  %-20s %10.3f  %s" $mode {*}$miss]
        }
    }
    close $channel
}

proc instance_names {objects} {
    set names {}
    foreach object $objects {
        dict set names [get_full_name $object] 1
    }
    return $names
}

# A's database with B's constraints
set ::env(OCTA_REVISION) B
set ::clock_tree_built 1
# All three corners: hold is signed off at each, and full-5's ECO, repaired at ss and ff alone, missed 13 endpoints
# at tt.
load_stage final [dict keys $::corners]
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set out $::env(OUT_DIR)
file mkdir $out

# parasitics
# A's extracted parasitics, from its hand-off views unless SPEF_DIR names other CORNER.spef files. The nets that
# the resizer changes are estimated from placement (without a source it times them with wire-load models, which
# made weak repeaters in A's repair of full-5). Estimates from a new global route of the detailed-routed database
# stop repair_design (EST-0104).
if {[info exists ::env(SPEF_DIR)]} {
    set spef_files [lmap corner [dict keys $::corners] { file join $::env(SPEF_DIR) $corner.spef }]
} else {
    set spef_files [lmap corner [dict keys $::corners] { file join $::build views octa_$corner.spef }]
}
foreach corner [dict keys $::corners] spef $spef_files {
    read_spef -corner $corner $spef
}
est::set_parasitics_src placement
set parasitics "extracted ([join $spef_files {, }]), estimated on changed nets"

# B's limits on A as it is
set block_limits "0.8 ns transition, 60 ps hold uncertainty"
set before [limit_figures]
write_limits_report [file join $out before.rpt] "Revision B limits ($block_limits) on revision A" $before $parasitics

# start state
# The incremental global route starts ahead of every edit, so that it sees each net that changes.
remove_fillers
set_route_layers
set snapshot [routed_snapshot]
set connections [net_connections]
global_route -start_incremental
set start_master [dict get $snapshot master]
set start_location [dict get $snapshot location]
set start_registers [instance_names [all_registers -cells]]

# The clock tree, its gates and every register stay as they are. Clock nets are not buffered,
# and register and clock cells have no other size to go to, so no clock net loses its wires.
# Marking the cells dont_touch instead would stop buffering in front of their data pins (RSZ-3006).
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
set_dont_use {sky130_fd_sc_hd__*df* sky130_fd_sc_hd__*dlclkp* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__clkbuf* sky130_fd_sc_hd__clkinv*}

# Transition and setup repair. Delay cells are kept for hold repair, as the resizer would
# otherwise take them as the smallest buffers. Every net repaired costs a change out of 1,500,
# so the slew margin is only 5% (40 ps).
unset_case_analysis [get_ports scan_en]
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
repair_design -slew_margin 5
split_nets [slow_nets $::slow_corner 0.8] sky130_fd_sc_hd__buf_8 eco
repair_timing -setup -skip_buffer_removal -repair_tns 100

# Hold repair with scan_en free, so shift paths are repaired too. The SDC already holds 60 ps
# of uncertainty; the 20 ps margin covers the gap between estimated and extracted wires.
unset_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set before_hold {}
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 0.02 -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]
set hold_names {}
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
        dict set hold_names [$inst getName] 1
    }
}

# legalize and route the changed nets
legalize_changed $snapshot
check_placement -verbose
set changed [destroy_changed_wires $snapshot $connections]
global_route -end_incremental -allow_congestion
puts "eco: wires of [llength $changed] nets destroyed and routed again globally"

# Figures on placement estimates of the changed nets. The detailed route runs in sessions of its own
# (eco_route.sh), which route only the nets without wires.

# figures after repair
set after [limit_figures]
write_limits_report [file join $out after.rpt] "Revision B limits ($block_limits) after the ECO" $after $parasitics
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::slow_corner] max]]

# cell changes
set added {}
set resized {}
set moved {}
set hold_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $start_master $name]} {
        lappend added $name
        if {[dict exists $hold_names $name]} {
            set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
        continue
    }
    if {[dict get $start_master $name] ne [$master getName]} {
        lappend resized $name
    }
    if {[dict get $start_location $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
set removed {}
dict for {name master} $start_master {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
set new_registers {}
dict for {name value} [instance_names [all_registers -cells]] {
    if {![dict exists $start_registers $name]} {
        lappend new_registers $name
    }
}
set cell_area [std_cell_area]

set channel [open [file join $out eco.rpt] w]
puts $channel "Revision B ECO on revision A ($block_limits)"
puts $channel "parasitics: $parasitics"
puts $channel ""
puts $channel [format "%-44s %10s" "cells added" [llength $added]]
puts $channel [format "%-44s %10s" "  of which hold buffers" [dict size $hold_names]]
puts $channel [format "%-44s %10s" "cells resized" [llength $resized]]
puts $channel [format "%-44s %10s" "cells added or resized (bar 1,500)" [expr {[llength $added] + [llength $resized]}]]
puts $channel [format "%-44s %10s" "cells removed" [llength $removed]]
puts $channel [format "%-44s %10s" "start cells moved" [llength $moved]]
puts $channel [format "%-44s %10s" "flops added" [llength $new_registers]]
puts $channel [format "%-44s %10.1f" "hold-buffer area added (um2)" $hold_area]
puts $channel [format "%-44s %10.1f" "cell area (um2)" $cell_area]
puts $channel [format "%-44s %10.2f" "hold buffers added, share of cell area (%)" [expr {100.0 * $hold_area / $cell_area}]]
puts $channel ""
puts $channel [format "%-40s %8s %8s" "" before after]
foreach class {clock data} {
    puts $channel [format "%-40s %8d %8d" "$class nets over 0.8 ns at $::slow_corner" \
                       [count_class [dict get $before slew] $class] [count_class [dict get $after slew] $class]]
}
foreach mode [hold_modes] {
    puts $channel [format "%-40s %8d %8d" "hold misses, $mode" \
                       [llength [dict get $before $mode]] [llength [dict get $after $mode]]]
}
puts $channel [format "%-40s %8s %8.3f" "setup WNS at $::slow_corner (ns)" "" $setup_wns]
puts $channel ""
foreach {title names} [list "Cells added" $added "Cells resized" $resized "Cells removed" $removed \
                           "Start cells moved" $moved "Flops added" $new_registers] {
    puts $channel "$title"
    foreach name [lsort $names] {
        puts $channel "  $name"
    }
}
close $channel

set changes [expr {[llength $added] + [llength $resized]}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "eco: %d cells added or resized (bar 1,500), %d flops added, hold buffers %.2f%% of cell area (bar 8%%)" \
          $changes [llength $new_registers] $hold_share]
if {$changes > 1500 || [llength $new_registers] > 0 || $hold_share >= 8.0} {
    utl::warn FLW 211 "the ECO is over its budget of cells, flops or hold-buffer area, see eco.rpt"
}

write_db [file join $out eco_placed.odb]
