# octa: congestion estimate of the placed block by global routing
source [file join flow octa setup.tcl]
load_stage place

set_routing_layers -signal met1-met4 -clock met3-met4

# These adjustments let a flat block with SRAMs route globally; they are set here and not before placement,
# because the placer reads them too and would inflate every cell.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
# 15 congestion iterations, as in the flow's global route, so that the figure compares with that stage's gate.
# CONGESTION_ITERATIONS=2 gives a quick first look, which overstates overflow.
set iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : 15}]
global_route -allow_congestion -congestion_iterations $iterations -verbose \
    -congestion_report_file [file join $::build congestion.rpt]
