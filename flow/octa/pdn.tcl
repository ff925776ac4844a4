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

# The rotated macros carry their met4 supply pins as east-west bars near their north and south edges, at the same
# height in every macro of the row. Met5 straps are laid over those bars along the whole strip.
set macro_bars {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {vccd1 vssd1}} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] eq "met4" && [$box dx] > [$box dy]} {
                dict set macro_bars [$box yMin] [list $pin [$box yMin] [$box yMax]]
            }
        }
    }
    break
}
if {[dict size $macro_bars] != 4} {
    error "expected four met4 supply bars on $::sram_master, found [dict size $macro_bars]"
}
set bars [lsort -integer -index 1 [dict values $macro_bars]]

# core grid: rails, met4 straps in the bands and channels, met5 straps across the strip
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# A pitch of 27.6 um puts at least one strap pair into every channel that has rows (35 um and wider).
add_pdn_stripe -grid core -layer met4 -width 1.6 -spacing 1.7 -pitch 27.6 -offset 10.0

# Offsets of horizontal straps count to the strap's centre line.
set span [expr {double([$core dy]) / $dbu + 10.0}]
foreach {lower upper} $bars {
    lassign $lower lower_pin lower_min lower_max
    lassign $upper upper_pin upper_min upper_max
    set width [expr {double($lower_max - $lower_min) / $dbu}]
    add_pdn_stripe -grid core -layer met5 -width $width -pitch $span \
        -spacing [expr {double($upper_min - $lower_max) / $dbu}] \
        -offset [expr {double($lower_min - [$core yMin]) / $dbu + $width / 2.0}] \
        -starts_with [expr {$lower_pin eq "vccd1" ? "POWER" : "GROUND"}]
}

# Three pairs of 8 um straps in each band. The chip top feeds the straps only at the block's west and east ends, so
# over 6 mm the drop follows the met5 width in each rail.
set macro_low [expr {double([lindex $bars 0 1] - [$core yMin]) / $dbu}]
set macro_high [expr {double([lindex $bars end 2] - [$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set band_strap_width 8.0
set band_pairs 3
foreach {bottom top} [list 0.0 $macro_low $macro_high $core_height] {
    set pitch [expr {($top - $bottom) / $band_pairs}]
    for {set pair 0} {$pair < $band_pairs} {incr pair} {
        set centre [expr {round(($bottom + ($pair + 0.5) * $pitch) * 100.0) / 100.0}]
        add_pdn_stripe -grid core -layer met5 -width $band_strap_width -spacing $band_strap_width -pitch $span \
            -offset [expr {$centre - $band_strap_width}] -starts_with POWER
    }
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
