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

# The cell and macro LEFs are the run-time copies that the make writes into the build folder, with the antenna
# areas that check_antennas judges by.
proc read_kit_lef {cell_lef sram_lef} {
    read_lef [file join $::cell_dir techlef sky130_fd_sc_hd__nom.tlef]
    read_lef $cell_lef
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

# repair_design leaves a net alone when its driver's output is a logic constant (the timer propagates constants
# from tie cells and case analysis), but sign-off still measures its transition: a 1,067 um net behind an o21a_1
# whose output is 1 reached 6.4 ns at ss in full-4, and even an o21a_4 leaves it over 0.8 ns. Each load of such a
# net over the limit takes a tie cell of its own beside it, of the same value, and the long net goes. The caller
# frees the test controls first, so that only constants of the netlist itself count. Returns the loads moved.
proc tie_constant_loads {limit} {
    set block [ord::get_db_block]
    set tie [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
    set moved 0
    set dead {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
        set pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
        if {$pin eq "NULL" || [get_property $pin slew_max] <= $limit} continue
        sta::redirect_string_begin
        sta::report_constant $pin
        set value [lindex [string trim [sta::redirect_string_end]] end]
        if {$value ni {0 1}} continue
        set output [expr {$value ? "HI" : "LO"}]
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver} {
                lappend loads $iterm
            }
        }
        foreach load $loads {
            set index [incr moved]
            set cell [odb::dbInst_create $block $tie tie_constant_$index]
            set tie_net [odb::dbNet_create $block tie_constant_net_$index]
            [$cell findITerm $output] connect $tie_net
            $load disconnect
            $load connect $tie_net
            $cell setLocation {*}[[$load getInst] getLocation]
            $cell setPlacementStatus PLACED
        }
        puts [format "constant net %s (%s/%s = %s, %.3f ns): %d loads tied" [$net getName] [$inst getName] \
                  [[$driver getMTerm] getName] $value [get_property $pin slew_max] [llength $loads]]
        lappend dead $inst
    }
    # The gates left without loads go, and so on back through their inputs; registers stay.
    set swept 0
    while {[llength $dead] > 0} {
        set inst [lindex $dead 0]
        set dead [lrange $dead 1 end]
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set read 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                && ([llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0)} {
                set read 1
            }
        }
        if {$read} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            $iterm disconnect
            if {[$iterm isInputSignal]} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend dead [$other getInst]
                    }
                }
            } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr swept
    }
    puts "constant nets: $moved loads tied, $swept gates without loads removed"
    return $moved
}
