place-15: units start in regions, keep-outs at two macro corners, no timing-driven reweighting
==============================================================================================

Inputs: synthesis, floorplan and power grid of run rc-1 (RTL of commit
c6759f5), the floorplan and placement scripts of commit 2e2acb7, 4 threads.
The congestion figures come from ``make congestion`` (a global route of the
placed block with 15 congestion iterations, the count of the flow's global
route stage), before the scan, tree and repair stages add their cells.

What the tools said
-------------------

Before (rc-1's placement)::

    Total          2876180        ...    overflow 291 (met1 25, met2 195, met3 50, met4 21)
    place: 1545 s

After::

    place: 21899 cells moved into region correlator
    place: 11550 cells moved into region warp
    place: 20243 cells moved into region differential
    place: global_placement done at 187 s
    place: scan_en split by 150 buffers
    place: repair_design done at 349 s
    Total          2876228        445550           15.49%             0 /  4 / 90
    [INFO GRT-0018] Total wirelength: 3916557 um

Diagnosis
---------

Of the 25 minutes of placement, about 20 went into the placer's
timing-driven reweighting, which runs a virtual repair_design and a
rebuffering of every driver. Most of that was spent estimating the
parasitics of two very large nets, ``scan_en`` (6,184 loads) and the pixel
reset (661). Both are now split by location before one repair_design
after spreading, and setup repair follows legalization.

The overflow sat at two macro corners, the south-west corner of CUR0L in
the middle band and the south-east corner of REF1H in the south band, while
the open areas beyond the current row's ends were nearly empty. A soft
blockage now covers each corner. Synthesis flattens the netlist, so only
registers keep their unit's name. Every other cell joins the unit of its
nearest registers through the netlist, and each unit's initial placement
is moved into a region that follows the data flow (correlator and peak
tracker west of the current row, warp in the middle band under the current
macros, differential unit in the south band east of the pins). The placer
refused the same regions as fences even at three times the units' area
(GPL-0301), so they are only start positions.

Before and after
----------------

=======================================  ============  ============
figure                                   before        after
=======================================  ============  ============
overflow, 15 iterations                  291           90
middle band, x 1,550 to 1,660 um         34            3
south band, x 3,770 to 3,880 um          47            0
global-route wirelength (m)              4.52          3.92
placed setup at ss (WNS / TNS, ns)       +0.007 / 0    +0.158 / 0
standard-cell area (um2)                 478,037       485,538
placement stage (s)                      1,545         299
=======================================  ============  ============

A repeat of the same scripts gave the same slack, area and overflow.

Not checked
-----------

The 90 tracks left are single vertical overflows in the gcells along the
reference macros' upper edges, at their port-1 pins. 7,313 of the
differential unit's 19,438 cells still sit north of the reference row
around x = 4,500 to 5,000 um, because a start region is not a fence. The
tree, global route and detailed route of this placement were not run here
(run full-7 takes the same scripts on the new RTL through them).
