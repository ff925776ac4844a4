grt-3: the SRAM obstruction against the gcell grid, no overflow at global route
=================================================================================

Inputs: the synthesized netlist of the clean build of commit 747d168 (same
synthesis key), the scripts of commit c229ad3, ``make grt`` from the
floorplan on (placement at its pinned 4 threads, the other stages at the
Makefile's 8 threads on four cores). The figures before come from that
clean build of 747d168, whose flow up to the global route is the same
apart from the floorplan change. The detailed route was not started.

Cause
-----

Every global route since run full-7 left 118 to 120 tracks of overflow, all
in the gcell row from y = 600.3 to 607.2 um over the six reference macros.
The congestion report lists 96 gcells there, each one track over, and 94 of
them are vertical overflows on a capacity of 0 or 1. Nearly all of that row
lies outside the macros. The reference row's top edge was at 601.1 um,
its halo ends at 603.82 um, and the port-1 wrapper flops stand in the first
cell rows above it.

The macro's LEF obstruction (met1 to met3 over the whole macro, met4 cut
open around each pin) stops 0.62 um under the top edge, at 600.48 um, so it
reached 0.18 um into that row. The global router takes a gcell's vertical
tracks over the width of an obstruction wherever the obstruction enters the
gcell, however little, and the vertical edge out of a gcell gets that
gcell's capacity. The row therefore kept no met2 track along a reference
macro and only the met4 tracks at the pins, and every net leaving the row
upward (the macros' ``dout1`` nets, the wrapper flops' leaf clocks and the
other nets of the cells there) queued for them. The guides show the
detours. ``dout1[0]`` of REF1H ran 150 um west along met3 inside that row
to the macro gap before it could turn north.

The 0.8 um rule counted from the macro's edge and not from its obstruction,
which put the end of the obstruction 0.18 um past a gcell boundary on every
macro, the worst place for it. The current row has the same geometry, but
above it only the tie cells of the unused port 1, and it showed no
overflow.

The congestion report, and a listing of that net's guides from the grt
database, read::

    violation type: Vertical congestion
        srcs: net:clk_pix_leaf_280_clock
        comment: capacity:0 usage:1 overflow:1
        bbox = (3512.1000, 600.3000) - (3519.0000, 607.2000) on Layer -
    guide met3 3194.7 600.3 3346.5 607.2   (u_mem.u_ref1.u_hi.macro_dout1[0])

Fix
---

The floorplan now sets each top edge 0.6 um above a multiple of 6.9 um.
The obstruction then ends 0.02 um under the gcell boundary, and the pins
(599.84 to 600.90 um) have their centres in the free row above it. Both
rows move 0.2 um down (reference row at y = 184.36 um, current row at
777.76 um). The x positions stay on the met4 pitch, and the regions and
keep-outs follow the macro boxes, since the scripts find them by query. The
middle band loses one partial row under the current macros to the halo
(placeable area 4,461,174 um2 against 4,468,666 um2). Starting utilization
stays at 44.97%.

Before the rebuild, the same move was tried on the tree database of
747d168 (the ten macros moved 0.2 um down, nothing else changed, first
global route only), and it cleared every track. The power straps and the
halos did not move, so they are not the cause. A move of the gcell grid instead of the
macros was tried with ``global_route -grid_origin {0 200}``. The router
printed ``Grid origin: (0, 200)`` but routed on the same grid, with the same
120 tracks in the same gcells, so the global-route setup offers no fix.

::

    probe, 747d168's tree database, macros 0.2 um down
    met2       Vertical      1287819        777371          39.64%
    Total          2891249        494309           17.10%             0 /  0 /  0

    this run
    REF1H  u_mem.u_ref1.u_hi.u_macro  R0  x  3201.60 y  184.36
    grt: overflow 0 after the first global route
    grt:end ss_100C_1v60 setup WNS 0.049 TNS 0.000, hold WNS 0.259 TNS 0.000 (ns)
    grt:end nets at 0.8 to 1.2 ns at ss_100C_1v60: 56 data, 0 clock (worst clock net over 0.8 ns: 0.000 ns)
    grt: overflow 0 after repair

Before and after
----------------

=============================================  ==========================  ==========================
figure                                         before (747d168)            after (c229ad3)
=============================================  ==========================  ==========================
overflow, first global route                   120 (met2 80, met3 19,      0
                                               met4 18, met1 3)
overflow after repair                          118                         0
derated vertical tracks, met2 / met4           768,731 / 543,078           777,374 / 549,281
global-route wirelength after repair (m)       4.43                        4.35
setup at ss before repair (WNS / TNS, ns)      -1.432 / -12.829            -1.627 / -16.881
hold before repair, worst corner (ns)          -0.884 (ss)                 +0.081 (ff)
data / clock nets at 0.8 to 1.2 ns, before     1,163 / 2                   1,079 / 0
repair
setup at ss after repair (WNS / TNS, ns)       -0.417 / -1.841             +0.049 / 0
hold after repair, ss / tt / ff (ns)           +0.117 / +0.054 / +0.041    +0.259 / +0.129 / +0.083
data / clock nets at 0.8 to 1.2 ns, after      71 / 1                      56 / 0
repair
slew / capacitance violations after repair     29 / 9                      0 / 0
standard-cell area at the global route (um2)   512,550                     508,564
global-route stage (s)                         1,019                       641
=============================================  ==========================  ==========================

The overflow figures are the fix's own, as the probe on the old placement
shows. The timing figures also carry a new placement, because the placer saw
the macros 0.2 um lower and one row fewer. The picture ``grt-3/before.png``
shows x = 3,395 to 3,480 um, y = 596 to 614 um over REF1H, with the
overflowing gcells framed in red above the gcell line at 600.3 um, and
``grt-3/after.png`` the same window after the fix. Both were drawn by
``flow/octa/congestion_window.py`` from DEFs written out of the two grt
databases (the fixed route writes no congestion report, so an empty one was
passed).

Not checked
-----------

The floorplan check still holds the 0.8 um rule and fails on this
placement for all ten macros (``CUR0L top edge 1194.30 um is not 0.8 um
above a multiple of 6.9 um``). Everything else in it passes. That check
and the specification's Floorplan section have to take the 0.6 um rule and the new
row heights before this lands. The detailed route, the repair stage and
extraction were not run on this placement, and neither was B's ECO. The
macros' side edges lie on the met4 pitch and not on the gcell grid, so
their obstructions end anywhere inside a gcell column. They show no
overflow here and were not looked at further. The run was not repeated.
