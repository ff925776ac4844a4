# octa: outline, macro rows, rows and taps, gap keep-outs, pins
source [file join flow octa setup.tcl]

read_kit_lef $::cell_lef $::sram_lef
read_kit_liberty $::sram_lib
read_verilog [file join $::build synth.v]
link_design octa
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {int(round($value * $::dbu / 5.0)) * 5}] }
proc from_dbu {value} { return [expr {double($value) / $::dbu}] }

# Two macro rows, west to east. Every macro keeps the kit's track directions (no rotation): its met4 data pins stand
# upright on the lower and upper edges and its met3 control pins lie flat on the side edges.
set north_row {CUR0L CUR0H CUR1L CUR1H}
set south_row {REF0L REF0H REF1L REF1H REF2L REF2H}
set row_order [concat $north_row $south_row]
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

# 60 um between the macros of a row. The north band only carries the current macros' unused port 1 (tie cells) and
# the current stream's way in. The rest is split evenly: the middle band takes the current macros' port 0 and the
# reference macros' port 1 with the units that use them (current input, correlator, staging, peak tracker, warp),
# and the south band the reference macros' port 0 (reference input, differential unit, results). The south band
# carries the six reference macros' write and read buses along the strip, and with 60% of the height to the middle
# band it overflowed beside the opening.
set macro_gap 60.0
set north_band_target 20.0

# Every wire between the middle and south bands crosses the reference row in one of its gaps, so that row opens
# 300 um at its middle, under the reference and result pins, and 120 um between its other macros. With 60 um gaps
# the global route overflowed by about 50 tracks over the row.
set reference_gap 120.0
set reference_opening 300.0
set middle_share 0.5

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
set macro_width [from_dbu [$master getWidth]]
set macro_height [from_dbu [$master getHeight]]
set macro_area [expr {10 * $macro_width * $macro_height}]

# outline: core area from the utilization, then width and height from the die's aspect
set keepout [expr {10 * ($macro_width + 2 * $halo_x) * ($macro_height + 2 * $halo_y)}]
set core_area [expr {($freeze_cell_area + $macro_area - $tap_share * $keepout) / ($utilization - $tap_share)}]
set margin [expr {2 * $edge_margin}]
set core_height [expr {(-($die_aspect - 1.0) * $margin + sqrt(pow(($die_aspect - 1.0) * $margin, 2) + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
set core_width [expr {$core_area / $core_height}]

# The core's corner snaps to the site grid. Each macro's top edge stands 0.6 um above a multiple of 6.9 um, the
# global router's gcell, so that the macro's obstruction, which stops 0.62 um under that edge, ends just below a
# gcell boundary. The router takes a gcell's vertical tracks wherever an obstruction enters it at all. With the edge
# 0.8 um above the boundary, 0.18 um of obstruction left the gcell row of the port-1 pins and their flops one
# vertical track at most along each reference macro (run grt-3). The edge rarely falls on the row grid, so the halo
# covers the partial row.
proc snap_top {top} { return [expr {6.9 * round(($top - 0.6) / 6.9) + 0.6}] }
proc snap_top_below {top} { return [expr {6.9 * floor(($top - 0.6) / 6.9) + 0.6}] }
set core_x [expr {ceil($edge_margin / $site_width) * $site_width}]
set core_y [expr {ceil($edge_margin / $row_height) * $row_height}]
set core_x_end [expr {$core_x + ceil($core_width / $site_width) * $site_width}]
set core_top [expr {$core_y + ceil($core_height / $row_height) * $row_height}]
set bands [expr {$core_top - $core_y - 2 * $macro_height - $north_band_target}]
set north_top [snap_top_below [expr {$core_top - $north_band_target}]]
set north_y [expr {$north_top - $macro_height}]
set south_top [snap_top [expr {$core_y + (1.0 - $middle_share) * $bands + $macro_height}]]
set south_y [expr {$south_top - $macro_height}]
set die_width [expr {$core_x_end + $edge_margin}]
set die_height [expr {$core_top + $edge_margin}]
set south_band [expr {$south_y - $core_y}]
set middle_band [expr {$north_y - $south_top}]
set north_band [expr {$core_top - $north_top}]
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

# Side of the macro nearest to one of its pins, once placed.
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

proc orient_macro {inst data_side} {
    foreach orientation {R0 MX} {
        $inst setOrient $orientation
        $inst setLocation 0 0
        if {[pin_side $inst dout0\[0\]] eq $data_side} {
            return $orientation
        }
    }
    error "no unrotated orientation of [$inst getName] puts port 0 data $data_side"
}

# Both rows stand as drawn, port 0 south and port 1 north. The current row's port 0 and the reference row's port 1
# then face each other across the middle band, and the reference row's port 0 faces the south band by the reference
# and result pins. Each row is centred on the strip, so that the middle gaps line up. Macros sit on the met4 track
# pitch (0.92 um), so every macro's pins meet the tracks alike.
set placed {}
foreach row [list $north_row $south_row] y [list $north_y $south_y] data_side {south south} {
    set gaps_in_row [lrepeat [expr {[llength $row] - 1}] $macro_gap]
    if {$row eq $south_row} {
        set gaps_in_row [lrepeat [expr {[llength $row] - 1}] $reference_gap]
        lset gaps_in_row [expr {[llength $row] / 2 - 1}] $reference_opening
    }
    set length [expr {[llength $row] * $macro_width + [tcl::mathop::+ {*}$gaps_in_row]}]
    set x [expr {$core_x + ($core_x_end - $core_x - $length) / 2.0}]
    foreach label $row gap [concat $gaps_in_row 0] {
        set inst [dict get $macros $label]
        set orientation [orient_macro $inst $data_side]
        set snapped [expr {0.92 * round($x / 0.92)}]
        $inst setOrient $orientation
        $inst setLocation [um $snapped] [um $y]
        $inst setPlacementStatus FIRM
        lappend placed $label $inst
        puts [format "%-6s %-26s %-3s x %8.2f y %7.2f" $label [$inst getName] $orientation $snapped $y]
        set x [expr {$x + $macro_width + $gap}]
    }
}

# gaps between the macros of a row, west to east, as {x0 y0 x1 y1} in um
set gaps {}
foreach row [list $north_row $south_row] {
    set previous ""
    foreach label $row {
        set box [[dict get $macros $label] getBBox]
        if {$previous ne ""} {
            lappend gaps [list [from_dbu [[[dict get $macros $previous] getBBox] xMax]] [from_dbu [$box yMin]] \
                [from_dbu [$box xMin]] [from_dbu [$box yMax]]]
        }
        set previous $label
    }
}
proc gap_centre {left right} {
    set left_box [[dict get $::macros $left] getBBox]
    set right_box [[dict get $::macros $right] getBBox]
    return [expr {([from_dbu [$left_box xMax]] + [from_dbu [$right_box xMin]]) / 2.0}]
}

# rows and taps
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo_x -halo_width_y $halo_y

# Soft blockages over the gaps keep general logic out of them. The wrapper flops at the macros' side pins and the
# repair and hold buffers may still use them.
foreach gap $gaps {
    lassign $gap x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
    $blockage setSoft
}

# Soft blockages at the two corners where the bands' traffic turns: the middle band beside the south-west corner of
# CUR0L, where the band meets the open area west of the current row, and the south band beside the south-east
# corner of REF1H, at the mouth of the gap to REF2L. Logic packed there left the placed block's global route over by
# 34 and 47 tracks.
proc box_of {label} {
    set box [[dict get $::macros $label] getBBox]
    return [list [from_dbu [$box xMin]] [from_dbu [$box yMin]] [from_dbu [$box xMax]] [from_dbu [$box yMax]]]
}
lassign [box_of CUR0L] cur0l_x0 cur0l_y0
lassign [box_of REF1H] - ref1h_y0 ref1h_x1
set south_top_edge [lindex [box_of REF0L] 3]
set corner_keepouts [list \
    [list [expr {$cur0l_x0 - 60}] $south_top_edge [expr {$cur0l_x0 + 50}] $cur0l_y0] \
    [list [expr {$ref1h_x1 - 110}] $core_y [expr {$ref1h_x1 + 20}] $ref1h_y0]]
foreach keepout $corner_keepouts {
    lassign $keepout x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
    $blockage setSoft
}

# Unit regions, following the data flow. The correlator and the peak tracker take the open area west of the current
# row, above port 1 of the first reference macros and next to the register port, so that the sums between them
# never pass the corner of CUR0L. The warp takes the middle band east of the current stream's gap, under the
# current macros' port 0, and the differential unit the south band east of the reference and result pins. Each
# region leaves two rows along the macro edges to the wrappers' own logic, and the middle band west of the gap and
# the south band west of the pins to the input stage. Global placement starts each unit inside its region.
set strip [expr {2 * $row_height}]
set middle_y0 [expr {$south_top_edge + $halo_y + $strip}]
set middle_y1 [expr {$cur0l_y0 - $halo_y - $strip}]
set south_y1 [expr {$ref1h_y0 - $halo_y - $strip}]
lassign [box_of REF0L] ref0l_x0
lassign [box_of CUR1L] cur1l_x0
lassign [box_of CUR1H] - - cur1h_x1
lassign [box_of REF1H] ref1h_x0
set unit_regions [dict create \
    correlator [list $ref0l_x0 $middle_y0 [expr {$cur0l_x0 - 60}] 1150.0] \
    warp [list [expr {$cur1l_x0 + 70}] $middle_y0 $cur1h_x1 $middle_y1] \
    differential [list $ref1h_x0 $core_y [expr {$core_x_end - 5}] $south_y1]]
dict for {name box} $unit_regions {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    puts [format "region %-12s x %7.2f to %7.2f, y %7.2f to %7.2f" $name $x0 $x1 $y0 $y1]
}

# pins: current stream north over the current row's middle gap, reference stream and results south by the middle of
# the strip, the rest west, nothing east
proc port_names {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} { lappend names [$term getName]; break }
        }
    }
    return $names
}
set north_middle [gap_centre CUR0H CUR1L]
set south_middle [gap_centre REF1L REF1H]
set current_ports [port_names {cur_*}]
set reference_ports [port_names {ref_*}]
set result_ports [port_names {res_*}]
set west_ports [port_names {reg_* clk_* rst_* scan_*}]
# The current pins stand two met2 tracks apart, so that all of them fit across their gap and none needs a jog
# over a macro.
set_io_pin_constraint -pin_names $current_ports -region top:[expr {$north_middle - 30}]-[expr {$north_middle + 30}]
set_io_pin_constraint -pin_names $reference_ports -region bottom:[expr {$south_middle - 80}]-[expr {$south_middle - 2}]
set_io_pin_constraint -pin_names $result_ports -region bottom:[expr {$south_middle + 2}]-[expr {$south_middle + 50}]
set_io_pin_constraint -pin_names $west_ports -region left:*
place_pins -hor_layers met3 -ver_layers met2 -min_distance 0.92 -exclude right:*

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
    [format "middle_band_um %.2f" $middle_band] \
    [format "south_band_um %.2f" $south_band] \
    [format "north_row_y_um %.2f" $north_y] \
    [format "south_row_y_um %.2f" $south_y] \
    [format "macro_gap_um %.2f" $macro_gap] \
    [format "reference_gap_um %.2f" $reference_gap] \
    [format "reference_opening_um %.2f" $reference_opening] \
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
