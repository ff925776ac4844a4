# octa: feed points of the supply nets for static IR drop, printed as the [power] sources of the sign-off configuration
# The chip top joins each met5 strap of the block at the block's west and east edges, where its core ring runs.
read_db [file join $::env(BUILD_DIR) [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "pdn"}].odb]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

foreach name {VPWR VGND} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box getDX] < [$box getDY]} continue
            # The macro grid adds short met5 pieces over the current row's upper edge; the chip top reaches only the
            # straps that run from edge to edge.
            if {[$box xMin] > [[$block getCoreArea] xMin] || [$box xMax] < [[$block getCoreArea] xMax]} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMin] / $dbu + 1.0}] $y]
            lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMax] / $dbu - 1.0}] $y]
        }
    }
    if {[llength $points] == 0} {
        error "no met5 strap on $name"
    }
    puts "sources.$name = \[[join [lsort -unique $points] {, }]\]"
}
