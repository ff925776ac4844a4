# Scan chain stitching by placement

source [file join flow octa setup.tcl]

load_stage place

set db [ord::get_db]
set block [ord::get_db_block]
set pixel_chains 7
set register_chain 7

# flop classes
proc flop_kind {master_name} {
    if {[regexp {^sky130_fd_sc_hd__s(df|edf)} $master_name]} {
        return scan
    }
    if {[regexp {^sky130_fd_sc_hd__(df|edf)} $master_name]} {
        return plain
    }
    return none
}

proc clock_pin {inst} {
    foreach name {CLK CLK_N} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [output_driver $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set next NULL
        foreach name {CLK A A_N} {
            set candidate [$inst findITerm $name]
            if {$candidate ne "NULL"} {
                set next $candidate
                break
            }
        }
        if {$next eq "NULL"} {
            return none
        }
        set net [$next getNet]
    }
    return none
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 101 "Port $name is missing."
    }
    return $bterm
}

proc new_net {block name} {
    set base $name
    set count 0
    while {[$block findNet $name] ne "NULL"} {
        set name "${base}_[incr count]"
    }
    return [odb::dbNet_create $block $name]
}

proc new_buffer {block master name input_net output_net x y} {
    set base $name
    set count 0
    while {[$block findInst $name] ne "NULL"} {
        set name "${base}_[incr count]"
    }
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan enable net
set scan_enable_net NULL
set flops {}
set plain_count 0
foreach inst [$block getInsts] {
    set kind [flop_kind [[$inst getMaster] getName]]
    if {$kind eq "none"} {
        continue
    }
    lappend flops $inst
    if {$kind eq "plain"} {
        incr plain_count
    } elseif {$scan_enable_net eq "NULL"} {
        set scan_enable_net [[$inst findITerm SCE] getNet]
    }
}
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [[port_net $block scan_en] getNet]
    foreach iterm [signal_loads $scan_enable_net] {
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
            set scan_enable_net [[$inst findITerm X] getNet]
            break
        }
    }
}
puts "scan: [llength $flops] flops, $plain_count without scan, enable on [$scan_enable_net getName]"

# Swap plain flops for their mux-D twins in place. The scan cells are wider, so the
# detailed placement below legalizes them.
if {$plain_count > 0} {
    set swapped {}
    foreach inst $flops {
        set master_name [[$inst getMaster] getName]
        if {[flop_kind $master_name] ne "plain"} {
            lappend swapped $inst
            continue
        }
        regsub {^sky130_fd_sc_hd__} $master_name {sky130_fd_sc_hd__s} scan_name
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            utl::error FLW 102 "No scan twin for $master_name."
        }
        set name [$inst getName]
        set origin [$inst getOrigin]
        set orient [$inst getOrient]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        $inst setOrient $orient
        $inst setOrigin {*}$origin
        $inst setPlacementStatus PLACED
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $scan_enable_net
        lappend swapped $inst
    }
    set flops $swapped
    global_connect
}

# clock domains
set domain_of_net [dict create]
foreach inst $flops {
    set clock_iterm [clock_pin $inst]
    set net [$clock_iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {![dict exists $domain_of_net $net_name]} {
        dict set domain_of_net $net_name [expr {$net eq "NULL" ? "none" : [clock_source $clock_iterm]}]
    }
    set domain([$inst getName]) [dict get $domain_of_net $net_name]
    set negative([$inst getName]) [expr {[$clock_iterm getMTerm] ne "NULL" && [[$clock_iterm getMTerm] getName] eq "CLK_N"}]
}
foreach inst $flops {
    set source $domain([$inst getName])
    if {$source ni {clk_pix clk_reg}} {
        utl::error FLW 103 "Flop [$inst getName] is clocked from $source."
    }
}

# Synchronizer stages stay together, so a first stage feeds only its own second stage
# in shift mode too. A first stage takes its data from a tie, a port or a flop of the
# other clock, and its output drives exactly one flop.
proc single_flop_load {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        return NULL
    }
    set net [$q getNet]
    set loads [signal_loads $net]
    if {[llength $loads] != 1 || [$net getBTermCount] > 0} {
        return NULL
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || [flop_kind [[[$load getInst] getMaster] getName]] eq "none"} {
        return NULL
    }
    return [$load getInst]
}

set member {}
set first_stages 0
foreach inst $flops {
    set name [$inst getName]
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL"} {
        continue
    }
    set foreign 0
    if {[$d_net getBTermCount] > 0} {
        set foreign 1
    } else {
        set driver [output_driver $d_net]
        if {$driver eq "NULL"} {
            set foreign 1
        } else {
            set driver_inst [$driver getInst]
            set driver_master [[$driver_inst getMaster] getName]
            if {[string match *conb* $driver_master]} {
                set foreign 1
            } elseif {[flop_kind $driver_master] ne "none" && [info exists domain([$driver_inst getName])]
                      && $domain([$driver_inst getName]) ne $domain($name)} {
                set foreign 1
            }
        }
    }
    if {!$foreign} {
        continue
    }
    set next [single_flop_load $inst]
    if {$next eq "NULL" || $domain([$next getName]) ne $domain($name)} {
        continue
    }
    set group [list $inst]
    while {$next ne "NULL" && [llength $group] < 4 && ![dict exists $member [$next getName]]} {
        lappend group $next
        set next [single_flop_load $next]
        if {$next ne "NULL" && $domain([$next getName]) ne $domain($name)} {
            break
        }
    }
    incr first_stages
    foreach stage $group {
        dict set member [$stage getName] $name
    }
    set stages($name) $group
}
puts "scan: $first_stages synchronizer chains kept in order"

# Chain elements: lone flops and synchronizer groups, placed at their first flop.
set elements(clk_pix) {}
set elements(clk_reg) {}
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $member $name] && [dict get $member $name] ne $name} {
        continue
    }
    set group [expr {[info exists stages($name)] ? $stages($name) : [list $inst]}]
    lappend elements($domain($name)) [list {*}[location $inst] $negative($name) $group]
}

# Order a set of elements as one loop from the west end: east through the north half
# in columns, then back west through the south half, each column swept alternately
# up and down.
proc column_width {items} {
    if {[llength $items] < 2} {
        return 10000
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set span_x [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1000)}]
    set span_y [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1000)}]
    set width [expr {sqrt(3.0 * $span_x * $span_y / [llength $items])}]
    return [expr {int(max(5000, min(60000, $width)))}]
}

proc sweep {items eastward} {
    if {[llength $items] == 0} {
        return {}
    }
    set width [column_width $items]
    set columns [dict create]
    foreach item $items {
        dict lappend columns [expr {[lindex $item 0] / $width}] $item
    }
    set keys [lsort -integer [dict keys $columns]]
    if {!$eastward} {
        set keys [lreverse $keys]
    }
    set order {}
    set up 1
    foreach key $keys {
        set column [lsort -integer -index 1 [dict get $columns $key]]
        if {!$up} {
            set column [lreverse $column]
        }
        lappend order {*}$column
        set up [expr {!$up}]
    }
    return $order
}

proc loop_order {items y_middle} {
    set north {}
    set south {}
    foreach item $items {
        if {[lindex $item 1] >= $y_middle} {
            lappend north $item
        } else {
            lappend south $item
        }
    }
    return [concat [sweep $north 1] [sweep $south 0]]
}

proc element_size {item} {
    return [llength [lindex $item 3]]
}

# Falling-edge flops go first in their chain, so data moves one stage per cycle.
proc chain_order {items y_middle} {
    set rising {}
    set falling {}
    foreach item $items {
        if {[lindex $item 2]} {
            lappend falling $item
        } else {
            lappend rising $item
        }
    }
    return [concat [loop_order $falling $y_middle] [loop_order $rising $y_middle]]
}

set core [$block getCoreArea]
set y_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Pixel chains split the strip into slabs of equal flop count from west to east.
set pixel_elements [lsort -integer -index 0 $elements(clk_pix)]
set total 0
foreach item $pixel_elements {
    incr total [element_size $item]
}
set chain_items {}
for {set i 0} {$i < $pixel_chains} {incr i} {
    lappend chain_items {}
}
set count 0
foreach item $pixel_elements {
    set index [expr {min($pixel_chains - 1, $count * $pixel_chains / max($total, 1))}]
    lset chain_items $index [concat [lindex $chain_items $index] [list $item]]
    incr count [element_size $item]
}
lappend chain_items $elements(clk_reg)

# scan ports
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
proc chain_input {block master index} {
    set bterm [port_net $block "scan_in\[$index\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $block "scan_in\[$index\]"]
        $bterm connect $net
    }
    foreach iterm [signal_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    set box [$bterm getBBox]
    set output [new_net $block "scan_in_${index}_buffered"]
    new_buffer $block $master "scan_input_$index" $net $output [$box xMin] [$box yMin]
    return $output
}

proc chain_output {block master index last_net} {
    set bterm [port_net $block "scan_out\[$index\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        set driver [output_driver $net]
        if {$driver ne "NULL" && [$net getBTermCount] == 1 && [llength [signal_loads $net]] == 0
            && [regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            $input disconnect
            $input connect $last_net
            return
        }
        $bterm disconnect
    }
    set output [new_net $block "scan_out\[$index\]"]
    $bterm connect $output
    set box [$bterm getBBox]
    new_buffer $block $master "scan_output_$index" $last_net $output [$box xMin] [$box yMin]
}

# stitching
set lengths {}
set wire_lengths {}
set listing {}
for {set index 0} {$index <= $register_chain} {incr index} {
    set items [chain_order [lindex $chain_items $index] $y_middle]
    set previous [chain_input $block $buffer_master $index]
    set position 0
    set last_x [[[port_net $block "scan_in\[$index\]"] getBBox] xMin]
    set last_y [[[port_net $block "scan_in\[$index\]"] getBBox] yMin]
    set wire 0.0
    foreach item $items {
        set wire [expr {$wire + abs([lindex $item 0] - $last_x) + abs([lindex $item 1] - $last_y)}]
        set last_x [lindex $item 0]
        set last_y [lindex $item 1]
        foreach inst [lindex $item 3] {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [new_net $block "[$inst getName]_scan_q"]
            }
            set previous [$q getNet]
            lappend listing "$index $position [string map {\\ {}} [$inst getName]]"
            incr position
        }
    }
    chain_output $block $buffer_master $index $previous
    lappend lengths $position
    lappend wire_lengths [format %.1f [expr {$wire / [$block getDbUnitsPerMicron]}]]
}
puts "scan: chain lengths $lengths"
puts "scan: chain spans (um, flop to flop) $wire_lengths"

# The tie that held every SCD low, and the buffers that repair put on it, now drive
# nothing: they go, from the loads back, so no cell is left without a load.
proc unloaded {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [signal_loads $net]] > 0 || [$net getBTermCount] > 0)} {
            return 0
        }
    }
    return 1
}

set removed 0
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        if {![regexp {__(conb|buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]] || ![unloaded $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        set sweep 1
    }
}
puts "scan: $removed unloaded ties and buffers removed"

# Long chain hops and a wider enable fanout get buffers before the tree is built.
estimate_parasitics -placement
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage scan
set chain_file [open [file join $::build scan_chains.txt] w]
puts $chain_file "# chain position instance (position 0 is next to scan_in, chain 7 on clk_reg)"
puts $chain_file [join $listing "\n"]
close $chain_file
