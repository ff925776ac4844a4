# octa: clock insertion, skew, port-register spread and non-common clock delay at one corner
# Environment: DATABASE (odb), CORNER (one of the kit's corners), SPEF (optional, extracted for that corner;
# without it the wires are placement estimates), PATHS (worst setup paths to read, 100 by default).
source [file join flow octa setup.tcl]

foreach name {DATABASE CORNER} {
    if {![info exists ::env($name)]} {
        error "clock report: $name is not set"
    }
}
set corner $::env(CORNER)
if {![dict exists $::corners $corner]} {
    error "clock report: no corner $corner in [dict keys $::corners]"
}
set ::corners [dict filter $::corners key $corner]
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 100}]

read_kit_liberty $::sram_lib
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "SPEF [file tail $::env(SPEF)]"
} else {
    estimate_parasitics -placement
    set wires "placement estimates"
}
sta::find_delays
sta::find_requireds

# Late and early rising arrival at a pin, and the clock (its source port) that reaches it.
proc clock_arrival {pin} {
    set figures {}
    foreach side {max min} {
        set path NULL
        foreach vertex [$pin vertices] {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path ne "NULL"} break
        }
        if {$path eq "NULL"} {
            error "clock report: no clock arrives at [get_full_name $pin]"
        }
        set arrival [$path arrival]
        if {abs($arrival) > 1e6} {
            error "clock report: no clock arrives at [get_full_name $pin] ($arrival)"
        }
        lappend figures [sta::time_sta_ui $arrival]
    }
    set source [get_full_name [lindex [$path pins] end]]
    return [list {*}$figures $source]
}

proc summary {values} {
    if {[llength $values] == 0} {
        error "clock report: nothing to summarize"
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# clock pins by query
set block [ord::get_db_block]
set register_pins [all_registers -edge_triggered -clock_pins]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend macro_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
if {[llength $register_pins] == 0 || [llength $macro_pins] == 0} {
    error "clock report: [llength $register_pins] register and [llength $macro_pins] macro clock pins found"
}

puts "clock report: $corner, [file tail $::env(DATABASE)], $wires"
puts [format "%-8s %-9s %6s %7s %7s %7s %7s" clock pins count min mean max spread]

# insertion and global skew
set late {}
foreach kind {register macro} pins [list $register_pins $macro_pins] {
    foreach pin $pins {
        lassign [clock_arrival $pin] arrival early clock
        dict lappend late $clock $kind $arrival
        dict set arrival_of [get_full_name $pin] $arrival
    }
}
foreach clock [lsort [dict keys $late]] {
    set all {}
    foreach {kind arrival} [dict get $late $clock] {
        dict lappend by_kind $kind $arrival
        lappend all $arrival
    }
    foreach kind {register macro all} {
        set values [expr {$kind eq "all" ? $all : ([dict exists $by_kind $kind] ? [dict get $by_kind $kind] : {})}]
        if {[llength $values] == 0} continue
        lassign [summary $values] low mean high
        puts [format "%-8s %-9s %6d %7.3f %7.3f %7.3f %7.3f" $clock $kind [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    unset by_kind
}

# Worst transition on the clock nets (every pin of a net of clock type) and at the register clock pins
set net_slew {0.0 ""}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [sta::time_sta_ui [$vertex slew $edge max]]
                if {$slew > [lindex $net_slew 0]} {
                    set net_slew [list $slew [get_full_name $pin]]
                }
            }
        }
    }
}
set pin_slew {}
foreach kind {register macro} pins [list $register_pins $macro_pins] {
    dict set pin_slew $kind {0.0 ""}
    foreach pin $pins {
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [sta::time_sta_ui [$vertex slew $edge max]]
                if {$slew > [lindex [dict get $pin_slew $kind] 0]} {
                    dict set pin_slew $kind [list $slew [get_full_name $pin]]
                }
            }
        }
    }
}
if {[lindex $net_slew 1] eq "" || [lindex [dict get $pin_slew register] 1] eq ""} {
    error "clock report: no clock-net slew found"
}
puts [format "worst clock-net slew %.3f ns (%s)" {*}$net_slew]
puts [format "worst clock-pin slew: register %.3f ns (%s), macro %.3f ns (%s)" \
          {*}[dict get $pin_slew register] {*}[dict get $pin_slew macro]]

# Registers on port paths: the first registers behind every timed data input and the last ones before every
# output. Clocks, resets and test controls are left out, because their paths reach every register.
set data_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk_|rst_|scan_en$|scan_mode$)} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set port_registers {}
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {![sta::Pin_is_top_level_port [$end pin]]} {
        dict set port_registers [get_full_name [get_cells -of_objects [$end pin]]] 1
    }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [lreverse [[$end path] pins]] {
        if {[dict exists $arrival_of [get_full_name $pin]]} {
            dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
            break
        }
    }
}
set spread {}
foreach pin $register_pins {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lassign [clock_arrival $pin] arrival early clock
        dict lappend spread $clock $arrival
    }
}
if {[dict size $spread] == 0} {
    error "clock report: no register on a port path"
}
puts [format "%-8s %-9s %6s %7s %7s %7s %7s %9s" clock port_regs count min mean max spread from_mean]
dict for {clock values} $spread {
    lassign [summary $values] low mean high
    puts [format "%-8s %-9s %6d %7.3f %7.3f %7.3f %7.3f %9.3f" $clock port \
              [llength $values] $low $mean $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
}

# Non-common clock delay of the worst setup paths: launch (late) and capture (early) clock arrival past the last
# pin that both clock paths share.
# Setup checks only: recovery checks of the asynchronous resets form a path group of their own.
set clock_names [lmap clock [all_clocks] { get_full_name $clock }]
set ends [find_timing_paths -path_delay max -path_group $clock_names -group_path_count $path_count \
              -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1} }}} $ends] \
              0 [expr {$path_count - 1}]]
if {[llength $ends] < $path_count} {
    error "clock report: [llength $ends] setup paths found, $path_count asked for"
}
set noncommon {}
set skipped 0
set worst_line ""
foreach end $ends {
    set data_pins [lreverse [[$end path] pins]]
    set capture_path [$end target_clk_path]
    if {$capture_path eq "NULL" || ![sta::Pin_is_top_level_port [lindex $data_pins 0]] || [llength $data_pins] < 3} {
        error "clock report: path to [get_full_name [$end pin]] has no propagated clock path"
    }
    # the launch clock path ends at the first register clock pin of the data path
    set launch_pins {}
    foreach pin $data_pins {
        lappend launch_pins $pin
        if {[dict exists $arrival_of [get_full_name $pin]]} break
    }
    set capture_pins [lreverse [$capture_path pins]]
    if {[get_full_name [lindex $launch_pins 0]] ne [get_full_name [lindex $capture_pins 0]]} {
        # input port to register, or a register pair on two clocks: no common clock path
        incr skipped
        continue
    }
    set common 0
    while {$common + 1 < min([llength $launch_pins], [llength $capture_pins])
           && [lindex $launch_pins [expr {$common + 1}]] eq [lindex $capture_pins [expr {$common + 1}]]} {
        incr common
    }
    set common_pin [lindex $launch_pins $common]
    lassign [clock_arrival $common_pin] common_late common_early
    lassign [clock_arrival [lindex $launch_pins end]] launch_late
    lassign [clock_arrival [lindex $capture_pins end]] capture_late capture_early
    set delay [expr {($launch_late - $common_late) + ($capture_early - $common_early)}]
    lappend noncommon $delay
    if {$worst_line eq ""} {
        set worst_line [format "worst path: %s -> %s, slack %.3f ns, common point %s, non-common %.3f ns" \
                            [get_full_name [lindex $launch_pins end]] [get_full_name [$end pin]] \
                            [sta::time_sta_ui [$end slack]] [get_full_name $common_pin] $delay]
    }
}
if {[llength $noncommon] == 0} {
    error "clock report: none of the [llength $ends] worst setup paths runs between registers of one clock"
}
lassign [summary $noncommon] low mean high
puts [format "non-common clock delay, %d worst setup paths (%d between registers of one clock, %d from ports or across clocks): mean %.3f ns, max %.3f ns" \
          [llength $ends] [llength $noncommon] $skipped $mean $high]
puts $worst_line
