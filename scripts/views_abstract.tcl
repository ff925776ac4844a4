# Read-back of the abstract LEF and the Liberty views, placed in a chip top as views_chip.v does (VIEW_DIR)
set views $::env(VIEW_DIR)
set cell_dir [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set faults 0

proc fault {text} {
    global faults
    puts "views: FAULT $text"
    incr faults
}

# abstract
read_lef [file join $cell_dir techlef sky130_fd_sc_hd__nom.tlef]
read_lef [file join $views octa.lef]
set master [[ord::get_db] findMaster octa]
if {$master eq "NULL"} {
    error "views: octa.lef holds no macro octa"
}
if {![$master isBlock]} {
    fault "octa.lef: octa is not of class BLOCK"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "views: octa.lef macro octa %.3f x %.3f um, %d pins" [expr {double([$master getWidth]) / $dbu}] \
          [expr {double([$master getHeight]) / $dbu}] [llength [$master getMTerms]]]
set lef_pins {}
foreach mterm [$master getMTerms] {
    dict set lef_pins [$mterm getName] [list [$mterm getSigType] [string tolower [$mterm getIoType]]]
}

# Liberty of every corner
# The library name and the nominal supply and temperature must match the corner of the file's name.
define_corners {*}$corners
foreach corner $corners {
    set file [file join $views octa_$corner.lib]
    read_liberty -corner $corner $file
    if {[sta::find_liberty octa_$corner] eq "NULL"} {
        fault "$file: no library octa_$corner"
        continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    regexp {^(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d\d)$} $corner -> process sign degrees volts hundredths
    scan $degrees %d degrees
    set temperature [expr {($sign eq "n" ? -1 : 1) * $degrees}]
    set voltage $volts.$hundredths
    if {![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> found_temperature]
        || ![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> found_voltage]} {
        fault "$file: no nominal temperature or voltage"
        continue
    }
    if {$found_temperature != $temperature || $found_voltage != $voltage} {
        fault "$file: made at $found_voltage V and $found_temperature C, not at $corner"
    }

    # clock insertion, as {min rise, min fall, max rise, max fall}
    foreach clock {clk_pix clk_reg} {
        set insertion {}
        if {[regexp "pin\\(\"$clock\"\\) \{(.*?)\n    \}" $text -> body]} {
            foreach side {min max} {
                if {[regexp "${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\);\\s*\}\\s*cell_fall\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
                         $body -> rise fall]} {
                    lappend insertion $rise $fall
                }
            }
        }
        if {[llength $insertion] != 4} {
            fault "$file: no clock tree path on $clock"
            continue
        }
        dict set figures insertion $corner $clock [tcl::mathfunc::max {*}$insertion]
        puts [format "views: %s %s insertion %.3f to %.3f ns" $corner $clock \
                  [tcl::mathfunc::min {*}$insertion] [tcl::mathfunc::max {*}$insertion]]
    }
}

# pins of the abstract against the Liberty cell
foreach corner $corners {
    if {[sta::find_liberty octa_$corner] eq "NULL"} continue
    set lib_pins {}
    foreach pin [get_lib_pins octa_$corner/octa/*] {
        set bits [list $pin]
        if {[$pin has_members]} {
            set bits {}
            set members [$pin member_iterator]
            while {[$members has_next]} {
                lappend bits [$members next]
            }
            $members finish
        }
        foreach bit $bits {
            dict set lib_pins [$bit name] [get_property $bit direction]
        }
    }
    dict for {name spec} $lef_pins {
        lassign $spec type direction
        if {![dict exists $lib_pins $name]} {
            fault "octa_$corner.lib: no pin $name"
        } elseif {$type eq "SIGNAL" && [dict get $lib_pins $name] ne $direction} {
            fault "octa_$corner.lib: pin $name is [dict get $lib_pins $name], the LEF's is $direction"
        }
    }
    dict for {name direction} $lib_pins {
        if {![dict exists $lef_pins $name]} {
            fault "octa.lef: no pin $name, which octa_$corner.lib has"
        }
    }
}

# chip top
read_verilog [file dirname [info script]]/views_chip.v
link_design views_chip
set block [ord::get_db_block]
set instance [$block findInst u_octa]
set open 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        fault "chip port [$bterm getName] does not reach the block"
        incr open
    }
}
foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
        fault "block pin [[$iterm getMTerm] getName] is not connected in the chip top"
        incr open
    }
}
puts "views: chip top with [llength [$block getBTerms]] ports on u_octa, $open left open"

# Clock-to-output of the block at every corner. The slow corner must be the slowest and the fast the fastest, which a
# Liberty written in a session with several corners, or of the wrong corner, does not give.
# The clocks are propagated as in a chip top after its tree: with ideal clocks OpenSTA takes the block's insertion
# delay off every output arc, and at every corner it takes the one of the first Liberty read.
create_clock -name clk_pix -period 12.019 [get_ports clk_pix]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock clk_pix [get_ports {res_*}]
set_output_delay 0 -clock clk_reg [get_ports {reg_ack reg_rdata[*]}]
foreach corner $corners {
    foreach {clock ports} {clk_pix res_* clk_reg reg_*} {
        set worst 0.0
        foreach path [find_timing_paths -path_delay max -to [get_ports $ports] -scenes $corner -group_path_count 1000] {
            set worst [expr {max($worst, [sta::time_sta_ui [$path data_arrival_time]])}]
        }
        dict set figures output $corner $clock $worst
        puts [format "views: %s %s to output %.3f ns" $corner $clock $worst]
    }
}
foreach clock {clk_pix clk_reg} {
    foreach figure {insertion output} {
        set values [lmap corner $corners { format %.3f [dict get $figures $figure $corner $clock] }]
        lassign $values slow typical fast
        if {!($slow > $typical && $typical > $fast && $fast > 0)} {
            fault "$clock $figure does not fall from ss to tt to ff: $values"
        }
    }
}

puts "views: abstract and Liberty read-back, $faults faults"
if {$faults > 0} {
    exit 1
}
