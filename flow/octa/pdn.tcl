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

# A pitch of 27.6 um puts at least one strap pair into every channel that has rows (35 um and wider).
add_pdn_stripe -grid core -layer met4 -width 1.6 -spacing 1.7 -pitch 27.6 -offset 10.0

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
