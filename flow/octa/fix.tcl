# octa: a buffer halfway along each data net that still misses the transition limit or an antenna ratio on the
# extracted parasitics of a routed stage: A's repair rounds (limit 1.2 ns), or B's routed ECO (limit 0.8 ns)
source [file join flow octa setup.tcl]
source [file join flow lib eco.tcl]
source [file join flow lib split.tcl]

set ::clock_tree_built 1
set from $::env(FIX_FROM)
set limit $::env(FIX_LIMIT)
load_stage $from [list $::slow_corner]
set block [ord::get_db_block]
set_route_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
read_spef -corner $::slow_corner [file join $::stage_dir ${from}_spef $::slow_corner.spef]
est::set_parasitics_src placement
report_route_figures fix:start $limit

# Data nets still over the limit after the repair rounds (run fix-1) or after B's routed ECO (run b-fix-1), and
# nets still over an antenna ratio
set nets [dict merge [slow_nets $::slow_corner $limit] [antenna_nets [file join $::stage_dir fix_antennas.rpt]]]
if {![dict size $nets]} {
    puts "fix: no data net over $limit ns at $::slow_corner and no antenna net"
    exit 4
}
set snapshot [routed_snapshot]
set connections [net_connections]
global_route -start_incremental
split_nets $nets sky130_fd_sc_hd__buf_8 fix

# legalize and route the changed nets
legalize_changed $snapshot
check_placement -verbose
set changed [destroy_changed_wires $snapshot $connections]
global_route -end_incremental -allow_congestion
puts "fix: [count_changed_cells $snapshot] cells added, wires of [llength $changed] nets destroyed"
report_route_figures fix:placed $limit
save_stage fix_placed
