# timing and area reports shared by the stages

proc std_cell_area {{skip_taps 1}} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {$skip_taps && [$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return $area
}

# Worst and total negative slack of each capture clock at one corner.
proc clock_slacks {corner side} {
    set worst {}
    set total {}
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [$path target_clk]
        set name [expr {$clock eq "NULL" || $clock eq "" ? "none" : [sta::get_name $clock]}]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
        if {![dict exists $total $name]} { dict set total $name 0.0 }
        if {$slack < 0} { dict set total $name [expr {[dict get $total $name] + $slack}] }
    }
    set rows {}
    dict for {name value} $worst {
        lappend rows [list $name $value [dict get $total $name]]
    }
    return $rows
}

proc report_stage_timing {stage corner file} {
    set channel [open $file w]
    puts $channel "$stage timing at $corner"
    puts $channel [format "%-10s %10s %12s" clock "WNS (ns)" "TNS (ns)"]
    foreach row [clock_slacks $corner max] {
        lassign $row name worst total
        puts $channel [format "%-10s %10.3f %12.3f" $name $worst $total]
        puts [format "%s %s setup: WNS %.3f ns, TNS %.3f ns" $stage $name $worst $total]
    }
    close $channel
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -violators >> $file
}
