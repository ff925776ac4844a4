# Yosys synthesis of the block, run as: yosys -c flow/synth.tcl
package require json

set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set output $::env(OUT_DIR)
set cell_lib $::env(STD_LIB)
set sram_lib $::env(SRAM_LIB)
set delay_target $::env(ABC_DELAY_PS)

set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set files [dict get $design files]

# cells the kit marks as unsafe, plus the multi-supply and probe cells
set dont_use {}
set channel [open $::env(DONT_USE_FILE)]
foreach name [split [read $channel] "\n"] {
    if {[string trim $name] ne ""} { lappend dont_use -dont_use [string trim $name] }
}
close $channel
foreach pattern {*lpflow* *probe* *sdlclkp* *dlclkp* *dly* *clkbuf* *clkinv*} {
    lappend dont_use -dont_use $pattern
}

# Flops are mapped only to the types that have a mux-D twin of the same drive, so the swap below is one to one.
set flop_dont_use {}
foreach pattern {*dfxbp* *dfrbp* *dfsbp* *edf* *dfbbn* *__df*_2 *__df*_4 *__sdf* *__sedf*} {
    lappend flop_dont_use -dont_use $pattern
}

# read
yosys read_liberty -lib $cell_lib
yosys read_liberty -lib $sram_lib
yosys read_slang --top $top --keep-hierarchy {*}$files
yosys hierarchy -check -top $top

# Assertions and prints serve simulation only.
yosys chformal -remove
yosys delete t:\$print

# coarse
# Arrays become flops word by word ahead of synth, whose memory pass would join neighbouring words into 128-bit ones
# and name the flops after those (staged[1][0] for word 16), so that registers no longer match the RTL by name.
yosys proc
yosys memory -nowiden
yosys synth -top $top -booth -run begin:fine

# fine
yosys opt -fast -full
yosys memory_map
yosys opt -full
# Carry chains become Han-Carlson prefix trees. The default ripple chains, which ABC keeps, gave 19.6 ns
# for the 27-bit curvature subtract of the peak tracker at the slow corner after placement, and Kogge-Stone
# trees cost 3,000 more cells and their long lateral wires in the bands.
yosys techmap -map +/techmap.v -map +/choices/han-carlson.v
yosys opt -fast
yosys opt_clean

# Register cells take the names of their outputs, which keeps the RTL register names for the equivalence check.
yosys splitnets
yosys rename -wire t:\$*dff* t:\$*DFF*

# flops
yosys dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 -cell {$_DFF_N_} 01 -cell {$_DFF_NN0_} 01
yosys dfflibmap -liberty $cell_lib {*}$flop_dont_use {*}$dont_use
yosys opt_clean

# logic, mapped at the slow corner
set constraints [file join $output abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 0.005"
close $channel

# Yosys's own delay script (dc2, fraig, retime, then &nf) folds adders into ripple chains of maj3 cells: a 26-bit
# subtraction came out at 9.3 ns at ss. Plain choice mapping against the delay target gave 4.7 ns for 45% more cells.
set script [file join $output abc.script]
set channel [open $script w]
puts $channel "strash; dch; map -D $delay_target; buffer; upsize -D $delay_target; dnsize -D $delay_target; stime -p"
close $channel

# The arithmetic arrays (product trees, lag products, window sums, logarithms) and the register files are mapped for
# area and then sized to 9 ns. Their prefix trees above already set the depth, and the delay mapping gave them
# 22,000 um2 more logic for slack they did not need. The correlator, the peak tracker and the input and memory
# paths keep the delay mapping: mapped for area, the paths from the framing counters across the strip into the
# correlator missed by 1 ns at the global route.
set area_target 9000
set area_script [file join $output abc_area.script]
set channel [open $area_script w]
puts $channel "strash; dch; amap; upsize -D $area_target; dnsize -D $area_target; stime -p"
close $channel
set area_modules {octa_product_tree* octa_lag_products* octa_window_sum* octa_log_code* octa_wide_log* octa_booth_digits*
    octa_differential* octa_warp* octa_decorrelation* octa_regs* octa_settings*}
yosys abc -script $area_script -liberty $cell_lib -constr $constraints {*}$dont_use {*}$area_modules
set others [concat $area_modules [lrepeat [expr {[llength $area_modules] - 1}] %u] %n]
yosys abc -script $script -liberty $cell_lib -constr $constraints {*}$dont_use {*}$others
yosys opt_clean

# cells and area by module
yosys tee -o [file join $output synth_modules.rpt] stat -liberty $cell_lib -liberty $sram_lib -top $top

# flat netlist
yosys flatten
yosys opt_clean -purge

# Flops become their mux-D twins here, so the area that sizes the floorplan is the scan netlist's and the placed
# database needs no rewiring. SCE follows scan_en and SCD is tied low until the chains are stitched after placement.
set flop_cells {}
foreach plain {dfxtp_1 dfrtp_1 dfstp_1 dfrtn_1 dfbbp_1} {
    yosys tee -q -o [file join $output flops.lst] select -list t:sky130_fd_sc_hd__$plain
    set channel [open [file join $output flops.lst]]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    foreach name $names {
        if {$name ne ""} { lappend flop_cells [lindex [split $name /] end] }
    }
    yosys chtype -map sky130_fd_sc_hd__$plain sky130_fd_sc_hd__s$plain t:sky130_fd_sc_hd__$plain
}
foreach name $flop_cells {
    yosys connect -port $name SCE scan_en
    yosys connect -port $name SCD 1'b0
}
puts "scan flops: [llength $flop_cells]"

# ties and buffers
yosys hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
yosys splitnets
yosys setundef -zero
yosys insbuf -buf sky130_fd_sc_hd__buf_2 A X
yosys opt_clean -purge
yosys check
yosys tee -o [file join $output synth_area.rpt] stat -liberty $cell_lib -liberty $sram_lib

yosys write_verilog -noattr -noexpr -nohex -nodec [file join $output synth.v]
