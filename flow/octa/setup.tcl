# octa: settings and loading shared by the stages

source [file join flow lib kit.tcl]
source [file join flow lib report.tcl]

set ::build $::env(BUILD_DIR)
# Stage databases are in the build folder, or in STAGE_DIR: revision B's stages keep their databases in a folder of
# their own and read the run-time macro views from A's.
set ::stage_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : $::build}]
set ::sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set ::sram_lef [file join $::build lib $::sram_master.lef]
set ::cell_lef [file join $::build lib sky130_fd_sc_hd.lef]
set ::sram_lib [file join $::build lib $::sram_master.lib]
set ::sdc_file constraints/octa_func.sdc
set ::clock_tree_built 0

proc read_constraints {} {
    read_sdc $::sdc_file
    set_kit_rc
    set_dont_use [kit_dont_use]
}

# A stage starts from the database of the stage before it, with all corners or the ones named.
proc load_stage {name {corners {}}} {
    if {[llength $corners]} {
        set ::corners [dict filter $::corners script {corner spec} { expr {$corner in $corners} }]
    }
    # Liberty goes in ahead of the database: read after it, the tree builder finds no buffer cells (CTS-0118).
    read_kit_liberty $::sram_lib
    read_db [file join $::stage_dir $name.odb]
    read_constraints
}

proc save_stage {name} {
    write_db [file join $::stage_dir $name.odb]
}
