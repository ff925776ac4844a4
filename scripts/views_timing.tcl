# Read-back of the netlist, SPEF and SDC views in OpenSTA at one corner and in one mode
# (VIEW_DIR, VIEW_CORNER, VIEW_MODE, VIEW_REVISION)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set kit [file join $::env(PDK_ROOT) sky130A libs.ref]
set faults 0

proc fault {text} {
    global faults
    puts "views: FAULT $text"
    incr faults
}

# the kit's own cell and macro Liberty, as the chip top reads them
read_liberty [file join $kit sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner.lib]
read_liberty [file join $kit sky130_sram_macros lib sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
read_verilog [file join $views octa.v]
link_design octa
read_spef [file join $views octa_$corner.spef]
set sdc [file join $views octa_$mode.sdc]
read_sdc $sdc

# Every net with a load must have its parasitics. Outputs left open (the current buffers' unused read port, the
# spare output of a tie cell) and unread inputs have no net to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [sta::redirect_string_end] "\n"]
set section ""
set missing {}
set partial {}
foreach line $lines {
    set line [string trim $line]
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section unannotated
        continue
    }
    if {[regexp {^Found \d+ partially unannotated} $line]} {
        set section partial
        continue
    }
    if {$line eq ""} continue
    if {$section eq "partial"} {
        lappend partial $line
        continue
    }
    if {$section ne "unannotated"} {
        fault "unexpected line from the annotation report: $line"
        continue
    }
    set pin [sta::find_pin $line]
    set net NULL
    if {$pin ne "NULL"} {
        set net [$pin net]
    } elseif {[sta::find_port [sta::top_instance] $line] ne "NULL"} {
        set net [sta::find_net $line]
    } else {
        fault "unannotated driver $line is not in the netlist"
        continue
    }
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $line
    }
}
foreach {pins text} [list $missing "drive loads without parasitics" $partial "are partially annotated"] {
    if {[llength $pins] > 0} {
        fault "[llength $pins] pins $text: [join [lrange $pins 0 4] {, }][expr {[llength $pins] > 5 ? ", ..." : ""}]"
    }
}

# mode and revision of the constraints
set expected [dict get {func {clk_pix 12.019 clk_reg 40.0} shift {clk_pix 50.0 clk_reg 50.0}} $mode]
dict for {name period} $expected {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL"} {
        fault "$sdc: no clock $name"
    } elseif {abs([sta::time_sta_ui [$clock period]] - $period) > 1e-3} {
        fault "$sdc: $name has a period of [sta::time_sta_ui [$clock period]] ns, not $period ns"
    }
}
set channel [open $sdc]
set text [read $channel]
close $channel
lassign [dict get {A {0.04 1.2} B {0.06 0.8}} $::env(VIEW_REVISION)] hold_uncertainty transition
set holds [regexp -all -inline {set_clock_uncertainty -hold (\S+)} $text]
if {[llength $holds] == 0} {
    fault "$sdc: no hold uncertainty"
}
foreach {line value} $holds {
    if {$value != $hold_uncertainty} {
        fault "$sdc: $line, revision $::env(VIEW_REVISION) has $hold_uncertainty"
    }
}
if {![regexp {set_max_transition (\S+) \[current_design\]} $text -> value] || $value != $transition} {
    fault "$sdc: the transition limit is not revision $::env(VIEW_REVISION)'s $transition ns"
}

# figures of the views as read back
set setup [worst_slack -max]
set hold [worst_slack -min]
set total [total_negative_slack -max]
puts [format "views: %s %s setup WNS %.3f TNS %.3f, hold WNS %.3f (ns), %d loaded nets unannotated, %d partly" \
          $corner $mode $setup $total $hold [llength $missing] [llength $partial]]

puts "views: netlist, SPEF and SDC read-back at $corner in $mode, $faults faults"
if {$faults > 0} {
    exit 1
}
