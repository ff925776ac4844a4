# octa: power grid
source [file join flow octa setup.tcl]
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# core grid: rails, met4 straps in the bands and channels, met5 straps across the strip
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# met4 straps
# Each strap pair's via stacks down to the rails take about three met3 tracks from every gcell of its column, and a
# bus along a band must cross every column on its way (place-13's overflow sat in exactly those columns). So the
# bands between the ends of the current row keep no straps of their own. Their rails are fed from one pair in each
# gap of either row, 150 to 900 um apart, and the open areas at both ends keep the 27.6 um pitch.
set core_x [expr {double([$core xMin]) / $dbu}]
set current_west 1e9
set current_east -1e9
set middle_y [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
set gap_centres {}
foreach row {CUR REF} {
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} continue
        set box [$inst getBBox]
        set is_current [expr {[$box yMin] / double($dbu) > $middle_y}]
        if {($row eq "CUR") != $is_current} continue
        lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
    set edges [lsort -real -index 0 $edges]
    if {$row eq "CUR"} {
        set current_west [lindex $edges 0 0]
        set current_east [lindex $edges end 1]
    }
    for {set i 1} {$i < [llength $edges]} {incr i} {
        lappend gap_centres [expr {([lindex $edges [expr {$i - 1}] 1] + [lindex $edges $i 0]) / 2}]
    }
}
set pair_width 4.9
proc met4_pairs {offset pitch count} {
    add_pdn_stripe -grid core -layer met4 -width 1.6 -spacing 1.7 -pitch $pitch -offset $offset \
        -number_of_straps $count -starts_with POWER
}
set west_count [expr {int(($current_west - $core_x - 10.0 - $pair_width) / 27.6) + 1}]
met4_pairs 10.0 27.6 $west_count
set east_start [expr {ceil(($current_east - $core_x + 10.0) / 0.46) * 0.46}]
set east_count [expr {int(([$core dx] / double($dbu) - $east_start - 10.0 - $pair_width) / 27.6) + 1}]
met4_pairs $east_start 27.6 $east_count

# The two rows' middle gaps stand one above the other and share a pair.
set last_centre -1e9
foreach centre [lsort -real $gap_centres] {
    if {$centre - $last_centre < 20.0} continue
    set last_centre $centre
    met4_pairs [expr {round(($centre - $core_x - $pair_width / 2) / 0.46) * 0.46}] 27.6 1
}

# Eight pairs of 8 um met5 straps at an even pitch over the height. The chip top feeds the straps only at the block's
# west and east ends, so over 6 mm the drop follows the met5 width in each rail. At this pitch three pairs cross
# each macro row and join the macros' upright met4 supply bars.
set core_height [expr {double([$core dy]) / $dbu}]
set span [expr {$core_height + 10.0}]
set strap_width 8.0
set strap_pairs 8
set strap_pitch [expr {$core_height / $strap_pairs}]
for {set pair 0} {$pair < $strap_pairs} {incr pair} {
    set centre [expr {round(($pair + 0.5) * $strap_pitch * 100.0) / 100.0}]
    add_pdn_stripe -grid core -layer met5 -width $strap_width -spacing $strap_width -pitch $span \
        -offset [expr {$centre - $strap_width}] -starts_with POWER
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros join the met5 straps through their met4 bars
define_pdn_grid -name sram -macro -cells $::sram_master -voltage_domains CORE -halo {2.76 2.72 2.76 2.72}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VPWR
check_power_grid -net VGND

save_stage pdn
