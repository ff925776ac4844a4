# sky130hd kit access shared by the stages

set ::kit_root [file join $::env(PDK_ROOT) sky130A]
set ::cell_dir [file join $::kit_root libs.ref sky130_fd_sc_hd]
set ::rc_dir [file join $::kit_root libs.tech openlane]

# corner name, cell Liberty, technology LEF and RC rules of each corner
set ::corners {
    ss_100C_1v60 {sky130_fd_sc_hd__ss_100C_1v60.lib max}
    tt_025C_1v80 {sky130_fd_sc_hd__tt_025C_1v80.lib nom}
    ff_n40C_1v95 {sky130_fd_sc_hd__ff_n40C_1v95.lib min}
}
set ::slow_corner ss_100C_1v60
set ::fast_corner ff_n40C_1v95

proc read_kit_lef {sram_lef} {
    read_lef [file join $::cell_dir techlef sky130_fd_sc_hd__nom.tlef]
    read_lef [file join $::cell_dir lef sky130_fd_sc_hd.lef]
    read_lef $sram_lef
}

proc read_kit_liberty {sram_lib} {
    define_corners {*}[dict keys $::corners]
    dict for {corner spec} $::corners {
        read_liberty -corner $corner [file join $::cell_dir lib [lindex $spec 0]]
        # The macro has a typical view only, used at every corner with the SDC's 10% derate.
        read_liberty -corner $corner $sram_lib
    }
}

# Cells the kit marks as unsafe for DRC, plus probe and multi-supply cells.
proc kit_dont_use {} {
    set names {}
    set channel [open [file join $::rc_dir sky130_fd_sc_hd drc_exclude.cells]]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] ne ""} { lappend names [string trim $line] }
    }
    close $channel
    lappend names sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
    return $names
}

# Resistance of a layer from one of the kit's technology LEFs, in kohm per um of minimum-width wire
# (or kohm per cut for a via layer).
proc lef_resistance {tlef} {
    set channel [open $tlef]
    set lines [split [read $channel] "\n"]
    close $channel
    set found {}
    set layer ""
    foreach line $lines {
        set words [string map {";" ""} [string trim $line]]
        if {[string match "LAYER *" $line]} {
            set layer [lindex $words 1]
            lassign {} type width sheet ohms
            continue
        }
        switch -glob -- $words {
            "TYPE *" { set type [lindex $words 1] }
            "WIDTH *" { if {$width eq ""} { set width [lindex $words 1] } }
            "RESISTANCE RPERSQ *" { set sheet [lindex $words 2] }
            "RESISTANCE *" { set ohms [lindex $words 1] }
            "END *" {
                if {$layer ne "" && [lindex $words 1] eq $layer} {
                    if {$type eq "ROUTING" && $sheet ne "" && $width ne ""} {
                        dict set found $layer [expr {$sheet / $width / 1000.0}]
                    } elseif {$type eq "CUT" && $ohms ne ""} {
                        dict set found $layer [expr {$ohms / 1000.0}]
                    }
                    set layer ""
                }
            }
        }
    }
    return $found
}

# Capacitance per um of met1..met5 from the kit's extraction rules: a wire over substrate with a neighbour on
# each side at the table's middle spacing, which stands for an average routed net.
proc rule_capacitance {rules} {
    set channel [open $rules]
    set lines [split [read $channel] "\n"]
    close $channel
    set found {}
    foreach layer {met1 met2 met3 met4 met5} number {2 3 4 5 6} {
        set start [lsearch -exact $lines "Metal $number OVER 0"]
        set rows {}
        foreach line [lrange $lines [expr {$start + 2}] end] {
            if {[string match "END*" $line]} break
            lappend rows $line
        }
        lassign [lindex $rows [expr {[llength $rows] / 2}]] spacing coupling fringe
        dict set found $layer [expr {2.0 * $coupling + $fringe}]
    }
    return $found
}

# Capacitance per um of met1..met4 fitted to a routed block's extraction (generated, see its header). The rule
# figures above stand for an isolated wire, and routed nets of full-5 extracted 1.5 to 1.9 times as much (vias,
# neighbours above and below, and dense coupling), so that the estimates before detailed routing missed setup by
# 2.7 ns less than the extraction did.
source [file join [file dirname [info script]] wire_cap.tcl]

proc set_kit_rc {} {
    dict for {corner spec} $::corners {
        set flavour [lindex $spec 1]
        set resistance [lef_resistance [file join $::cell_dir techlef sky130_fd_sc_hd__$flavour.tlef]]
        set capacitance [dict merge [rule_capacitance [file join $::rc_dir rules.openrcx.sky130A.$flavour.calibre]] \
                             [dict get $::wire_capacitance $flavour]]
        dict for {layer value} $capacitance {
            set_layer_rc -corner $corner -layer $layer -resistance [dict get $resistance $layer] -capacitance $value
        }
        foreach via {mcon via via2 via3 via4} {
            set_layer_rc -corner $corner -via $via -resistance [dict get $resistance $via]
        }
        set_wire_rc -corner $corner -signal -layer met2
        set_wire_rc -corner $corner -clock -layer met4
    }
}
