# octa: outline, macro row, rows and taps, channel keep-outs, pins
source [file join flow octa setup.tcl]

read_kit_lef $::sram_lef
read_kit_liberty $::sram_lib
read_verilog [file join $::build synth.v]
link_design octa
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {int(round($value * $::dbu / 5.0)) * 5}] }
proc from_dbu {value} { return [expr {double($value) / $::dbu}] }

# macro row, west to east
set row_order {REF0L REF0H REF1L CUR0L CUR0H CUR1L CUR1H REF1H REF2L REF2H}
set halo_x 2.76
set halo_y 2.72
set row_height 2.72
set site_width 0.46
set edge_margin 5.0

# The outline was fixed at RTL freeze from the synthesized cell area of that netlist (scan flops included), at 45%
# starting utilization as sign-off counts it: cells, taps and macros over the core. Taps take one site in every
# 28 um of row.
set freeze_cell_area 399565.7
set utilization 0.45
set die_aspect 5.0
set tap_share [expr {0.46 / 28.0}]

# Port 0 faces east on REF0L and then alternates, so that port-0 sides share a channel and port-1 sides share the
# next. The unused port-1 sides of the current macros get 12 um and no rows, the ends 40 um (west, with the register
# port) and 35 um, and the rest of the length goes to the port-0 and reference port-1 channels in proportion to the
# signals that they carry, about 140 and 80.
set port0_side {}
foreach label $row_order index [lsearch -all $row_order *] {
    dict set port0_side $label [expr {$index % 2 ? "west" : "east"}]
}
set west_end 40.0
set east_end 35.0
set current_port1_channel 12.0
set channel_weights {60.0 35.0 60.0 0 60.0 0 60.0 35.0 60.0}

# macros by label
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    if {![regexp {u_(ref|cur)(\d)\.u_(lo|hi)\.u_macro$} [$inst getName] -> kind number half]} {
        error "macro [$inst getName] is not in any A-line buffer"
    }
    dict set macros [string toupper $kind]$number[expr {$half eq "lo" ? "L" : "H"}] $inst
}
if {[lsort [dict keys $macros]] ne [lsort $row_order]} {
    error "expected macros $row_order, found [dict keys $macros]"
}
set master [[dict get $macros REF0L] getMaster]
set macro_width [from_dbu [$master getHeight]]
set macro_height [from_dbu [$master getWidth]]
set macro_area [expr {10 * $macro_width * $macro_height}]

# outline: core area from the utilization, then width and height from the die's aspect
set keepout [expr {10 * ($macro_width + 2 * $halo_x) * ($macro_height + 2 * $halo_y)}]
set core_area [expr {($freeze_cell_area + $macro_area - $tap_share * $keepout) / ($utilization - $tap_share)}]
set margin [expr {2 * $edge_margin}]
set core_height [expr {(-($die_aspect - 1.0) * $margin + sqrt(pow(($die_aspect - 1.0) * $margin, 2) + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
set core_width [expr {$core_area / $core_height}]
set channel_length [expr {$core_width - 10 * $macro_width - $west_end - $east_end - 2 * $current_port1_channel}]
set weight_sum [tcl::mathop::+ {*}$channel_weights]
set channels [lmap weight $channel_weights {
    expr {$weight > 0 ? $channel_length * $weight / $weight_sum : $current_port1_channel}
}]
set bands [expr {$core_height - $macro_height}]
set north_share 0.4
set north_band [expr {$north_share * $bands}]
set south_band [expr {$bands - $north_band}]

# The core's corner snaps to the site grid, and the row above it carries the macros. SRAM rows route cleanly with
# each macro's top edge 0.8 um above a multiple of 6.9 um, which rarely falls on the row grid, so the macros keep to
# the 6.9 um rule and the halo covers the partial row.
set core_x [expr {ceil($edge_margin / $site_width) * $site_width}]
set core_y [expr {ceil($edge_margin / $row_height) * $row_height}]
set top_edge [expr {$core_y + $south_band + $macro_height}]
set top_edge [expr {6.9 * round(($top_edge - 0.8) / 6.9) + 0.8}]
set macro_y [expr {$top_edge - $macro_height}]
set core_top [expr {$core_y + ceil(($top_edge + $north_band - $core_y) / $row_height) * $row_height}]
set core_x_end [expr {$core_x + ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_x_end + $edge_margin}]
set die_height [expr {$core_top + $edge_margin}]
set south_band [expr {$macro_y - $core_y}]
set north_band [expr {$core_top - $top_edge}]
set core_area_built [expr {($core_x_end - $core_x) * ($core_top - $core_y)}]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y $core_x_end $core_top]

# tracks from the kit's own track file
set channel [open [file join $::rc_dir sky130_fd_sc_hd tracks.info]]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] != 4} continue
    lassign $line layer direction offset pitch
    dict set tracks $layer $direction [list $offset $pitch]
}
close $channel
dict for {layer spec} $tracks {
    make_tracks $layer -x_offset [lindex [dict get $spec X] 0] -x_pitch [lindex [dict get $spec X] 1] \
        -y_offset [lindex [dict get $spec Y] 0] -y_pitch [lindex [dict get $spec Y] 1]
}

# Orientation from the macro's own pins: port 0 data (dout0) and port 0 control (clk0) sides.
proc pin_side {inst pin} {
    set box [$inst getBBox]
    set shape [[$inst findITerm $pin] getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
    set distances [list \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc orient_macro {inst data_side control_side} {
    foreach orientation {R90 R270 MXR90 MYR90} {
        $inst setOrient $orientation
        $inst setLocation 0 0
        if {[pin_side $inst dout0\[0\]] eq $data_side && [pin_side $inst clk0] eq $control_side} {
            return $orientation
        }
    }
    error "no rotated orientation of [$inst getName] puts port 0 data $data_side and control $control_side"
}

# The native macro has port 0 data on its lower edge, port 0 control on its left edge and port 1 on the upper and
# right edges. Rotated, the data buses face the channels and the control pins face a band: the reference macros put
# port 0 control south (reference writes and differential reads) and port 1 control north (correlator), the current
# macros put port 0 control north (current writes and warp reads).
set x [expr {$core_x + $west_end}]
set placed {}
foreach label $row_order width [concat $channels 0] {
    set inst [dict get $macros $label]
    set control [expr {[string match REF* $label] ? "south" : "north"}]
    set orientation [orient_macro $inst [dict get $port0_side $label] $control]
    set snapped [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
    $inst setOrient $orientation
    $inst setLocation [um $snapped] [um $macro_y]
    $inst setPlacementStatus FIRM
    lappend placed $label $inst
    puts [format "%-6s %-26s %-6s x %8.2f y %7.2f" $label [$inst getName] $orientation $snapped $macro_y]
    set x [expr {$x + $macro_width + $width}]
}

# rows and taps
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo_x -halo_width_y $halo_y

# pins: current stream north over the middle, reference stream and results south, the rest west, nothing east
proc port_names {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} { lappend names [$term getName]; break }
        }
    }
    return $names
}
set middle [expr {$die_width / 2.0}]
set current_ports [port_names {cur_*}]
set reference_ports [port_names {ref_*}]
set result_ports [port_names {res_*}]
set west_ports [port_names {reg_* clk_* rst_* scan_*}]
set_io_pin_constraint -pin_names $current_ports -region top:[expr {$middle - 450}]-[expr {$middle + 450}]
set_io_pin_constraint -pin_names $reference_ports -region bottom:[expr {$middle - 700}]-[expr {$middle - 50}]
set_io_pin_constraint -pin_names $result_ports -region bottom:[expr {$middle + 50}]-[expr {$middle + 500}]
set_io_pin_constraint -pin_names $west_ports -region left:*
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -exclude right:*

# derivation
set rows_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + [$box dx] * [$box dy] / 1e6}]
}
set cell_area [std_cell_area]
set tap_area [expr {[std_cell_area 0] - $cell_area}]
set lines [list \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "core_area_target_um2 %.1f" $core_area] \
    [format "core_width_um %.2f" [expr {$core_x_end - $core_x}]] \
    [format "core_height_um %.2f" [expr {$core_top - $core_y}]] \
    [format "north_band_um %.2f" $north_band] \
    [format "south_band_um %.2f" $south_band] \
    [format "macro_y_um %.2f" $macro_y] \
    [format "macro_top_um %.2f" [expr {$macro_y + $macro_height}]] \
    [format "die_width_um %.2f" $die_width] \
    [format "die_height_um %.2f" $die_height] \
    [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]] \
    [format "placeable_um2 %.1f" $rows_area] \
    [format "tap_area_um2 %.1f" $tap_area] \
    [format "start_utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area_built}]]]
set channel [open [file join $::build floorplan.rpt] w]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel

save_stage floorplan
