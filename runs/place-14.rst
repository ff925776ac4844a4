place-14: no met4 straps in the bands
=====================================

Inputs: the synthesis and floorplan of run place-13, with the power grid of
commit d5a6e63. Between the ends of the current row the bands keep no met4
straps of their own; one strap pair stands in each gap of either row, and
the open areas at both ends keep the 27.6 um pitch. Placement at 4
threads, then ``make grt`` (clock tree, global route with 15 congestion
iterations, repairs on routed parasitics).

Before this run, the detailed router was tried on place-13's congested
global route (run drt-13, 8 threads, the route script of commit 7fb3c93 on
``grt_congested.odb``). It read 40,322, 17,590 and 16,047 violations after
passes 0 to 2 and was stopped as not converging, as full-3 had been on
place-8. So the overflow had to come down before routing.

Cause
-----

The global route's guides of place-13 were counted per gcell edge. Of the
834 horizontal overflows with any capacity, 758 lay in the gcell columns
that hold a met4 strap pair. The via stacks from each strap down to the
rails take about three met3 tracks from every gcell of such a column (13.7
tracks per gcell against 16.0 elsewhere), and a bus along a band must cross
every column on its way. Each cluster of place-13 was therefore one cut
across the whole band at a strap column, for example 417 tracks needed
against 359 at x = 1,614.6 um in the middle band. Between straps the same
cuts hold about 420 tracks.

What the tools said
-------------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            740060        192010           25.95%             2 /  1 / 85
    met2            768731        160306           20.85%             0 /  3 / 158
    met3            824452        197216           23.92%             3 /  1 / 154
    met4            543078         32077            5.91%             0 /  2 / 32
    Total          2876321        581609           20.22%             5 /  7 / 429
    grt: total overflow 410 (left to the detailed router up to 500)
    grt: ss_100C_1v60 setup WNS -0.017 ns TNS -0.046 ns, hold WNS 0.291 ns TNS 0.000 ns
    grt: ff_n40C_1v95 setup WNS 4.523 ns TNS 0.000 ns, hold WNS 0.101 ns TNS 0.000 ns
    [INFO ANT-0002] Found 1267 net violations.

=================================  ===========  ===========
figure                             place-13     place-14
=================================  ===========  ===========
global-route overflow              1,900        410
overflow on met3                   1,122        154
setup WNS at ss after the tree     +0.055       +0.055
setup WNS at ss after grt repair   not run      -0.017
drop on VPWR, placed (see below)   1.38%        1.80%
=================================  ===========  ===========

What is left (``congestion.png``) sits at the west end of the current row,
beside the last strap pair of the west area, along the reference row's
upper edge, and in the south band at x = 3,800 um, where the differential
unit's product trees meet. Antennas are left to the round after detailed
routing, because the global route still overflows.

Power grid
----------

The rails of the bands are now fed from pairs 150 to 900 um apart. The
flow's own drop analysis (``analyze_power_grid`` on the placed block at the
slow corner, 0.2 activity, 86 mW, sources at both ends of every met5
strap) read 1.80% on VPWR, against 1.38% for the old grid on place-13's
placement and 2.02% for full-2's single-row grid, which sign-off read as
2.60% at its workload. Scaled the same way, this grid should come to about
2.3% at sign-off, under the 3% limit. This is an estimate until sign-off's
IR check reads the routed block. The worst drop is in the south band
between x = 2,250 and 3,500 um.

Not checked
-----------

The placement log of this run was overwritten by a second placement
process started by mistake into the same folder and stopped; the
database comes from the first process. The placed WNS is therefore not
recorded here. The grid change leaves the placement's inputs unchanged,
and the clock-tree stage's figure above is from this database.
