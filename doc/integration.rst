Integration notes
=================

Whydah-OCTA is delivered as the hardened block ``octa`` in two revisions. A
is the base block. B is A's routed database after a hold and
transition ECO, with the same outline, pins, power grid and clock tree, so
the chip top can take either without replanning. The ports and their
behaviour are given in the interface specification; this note covers what
the chip top needs to place, feed, clock and time the block.

Views
-----

``make views`` writes the hand-off views of both revisions, A into
``build/octa/views/`` and B into ``build/octa_b/views/``. The file names,
the cell name (``octa``) and the Liberty library names are the same for
both. The Liberty and SPEF files are written in one session per corner,
because a session with several corners loaded gives the fast view the slow
corner's clock-to-output and hides hold misses at the top.

=============  ============================  ===============================================
view           file in ``views/``            note
=============  ============================  ===============================================
layout         ``../final.gds``              with the SRAM macros' own GDS
abstract       ``octa.lef``                  occupied layers bloated
netlist        ``octa.v``                    scan chains stitched, tap and filler cells
constraints    ``octa_func.sdc``             functional mode
constraints    ``octa_shift.sdc``            scan shift mode
timing         ``octa_CORNER.lib``           functional mode, one per corner
parasitics     ``octa_CORNER.spef``          one per corner
=============  ============================  ===============================================

The corners are ``ss_100C_1v60`` (setup and hold), ``tt_025C_1v80`` and
``ff_n40C_1v95`` (hold). Both SDC files are written from the project's
constraints on the final database, so each port budget refers to the clock
pin of a register at the mean clock arrival. B's SDC files hold its tighter
hold uncertainty and transition limit. The netlist instantiates the tap and
filler cells, which have no Liberty view, so a timer reads them as black
boxes.

The block must be timed with propagated clocks at the top. With ideal
clocks OpenSTA takes the block's insertion delay off every output arc, and
at every corner it takes the one of the first Liberty read. In run views-1
that put the fast corner's clock-to-output of ``res_valid`` at -4.58 ns
instead of 3.20 ns.

``make views_check`` reads every view back with the tool that uses it.
OpenROAD loads the LEF and the three Liberty files into a chip top that
instantiates the block on pins of its own (``scripts/views_chip.v``).
OpenSTA times the netlist with the SPEF, the kit's cell Liberty and each
SDC at each corner. KLayout opens the GDS. The check fails on any reader
error or warning, a pin missing from either abstract or left open in the
chip top, a loaded net without parasitics, a clock period or limit that
does not belong to the mode or revision, a Liberty file whose nominal
supply and temperature are not those of its corner, a clock insertion or
clock-to-output delay that does not fall from ss to tt to ff, and a GDS
whose top cell is not ``octa`` alone or whose bounding box differs from
the LEF's ``SIZE``. ``make signoff`` builds the views of both revisions
and runs this check on them.

Outline and pins
----------------

The die is 6,102.30 x 1,223.56 um. The block sits between the spectral
block on the north side and the frame-store controller on the south side.
Inside, the SRAM macros stand in two rows whose middle gaps line up, at
x = 3,050.95 um in the north row and 3,051.41 um in the south row. The
current pins sit over the north row's middle gap, and the reference and
result pins on the south edge on either side of the south row's middle gap.

=============================  ======  =======  =====================================
pins                           edge    layer    position
=============================  ======  =======  =====================================
``cur_*``                      north   met2     x = 3,020.95 to 3,080.95 um
``ref_*``                      south   met2     x = 2,971.41 to 3,049.41 um
``res_*``                      south   met2     x = 3,053.41 to 3,101.41 um
``reg_*``, clocks, resets,     west    met3     along the edge
scan ports
=============================  ======  =======  =====================================

The east edge has no signal pins. Signals inside the block use met1 to
met4. Over the block the chip top may route on met5 between the block's
met5 straps and pieces, which leaves about 85% of the met5 tracks (84%
between x = 1,587 and 4,518 um).

Power
-----

``VPWR`` and ``VGND`` are eight pairs of 8 um met5 straps that run the
whole length of the block, evenly spaced over its height, with ``VPWR``
the lower strap of each pair and 8 um between the two. The chip top must
join every strap at both the west and the east edge, where its core ring
runs. The block's static IR drop is computed with feed points at exactly
these places (``flow/octa/feed_points.tcl`` prints them from the power grid
database).

=========  =======  ===================  =====================================================================
net        layer    x (um)               y of the strap centres (um)
=========  =======  ===================  =====================================================================
``VPWR``   met5     6.06 and 6,096.30    73.26, 224.90, 376.54, 528.18, 679.82, 831.46, 983.10, 1,134.74
``VGND``   met5     6.06 and 6,096.30    89.26, 240.90, 392.54, 544.18, 695.82, 847.46, 999.10, 1,150.74
=========  =======  ===================  =====================================================================

Fed from the west alone the drop would be more than twice the 3% limit.
The macro grid also leaves two short 4 um met5 pieces near the north edge,
from x = 1,587 to 4,518 um (``VPWR`` at y = 1,203.3 to 1,207.3 um,
``VGND`` at 1,210.1 to 1,214.1 um), which reach neither edge and are not
fed.

==========  ============  ===========  ==================================
revision    static drop   block power  run
==========  ============  ===========  ==================================
A           1.83%         142.4 mW     full-17, sign-off's IR check
B           1.83%         142.5 mW     full-17, sign-off's IR check
==========  ============  ===========  ==================================

The drop is sign-off's worst figure over both supplies. Block power is
sign-off's figure at tt with the activity of the bench's workload. Each
SRAM is taken at 5 mW, so the figures are estimates.

Clocks and resets
-----------------

``clk_pix`` (83.2 MHz) and ``clk_reg`` (25 MHz) are asynchronous to each
other. Both enter on met3 at the west edge, ``clk_pix`` at y = 1,192.91 to
1,193.21 um and ``clk_reg`` at y = 644.83 to 645.13 um, and each runs on a
buffered trunk to the root of its tree. The Liberty views carry the
insertion delay from the port to the register clock pins, which is the
latency the chip top must balance against.

==========  ====================  ====================  ====================
clock       ss_100C_1v60          tt_025C_1v80          ff_n40C_1v95
==========  ====================  ====================  ====================
clk_pix     6.47 to 7.27 ns       3.73 to 4.16 ns       2.50 to 2.72 ns
clk_reg     1.34 to 1.57 ns       0.77 to 0.89 ns       0.52 to 0.60 ns
==========  ====================  ====================  ====================

The figures are the minimum and maximum clock tree paths of revision A's
Liberty views in run full-17, read back by the views check that ``make
signoff`` runs. B's tree is A's, and its views give the same figures within
15 ps.

In scan shift both clocks run at 20 MHz, ``scan_mode`` and ``scan_en`` are
held high, and the eight chains (seven on ``clk_pix``, one on ``clk_reg``)
run from ``scan_in[i]`` to ``scan_out[i]``.

``rst_pix_n`` and ``rst_reg_n`` are asserted asynchronously and released
through two-flop synchronizers inside the block, so the chip top may drive
them from any clock domain. Their minimum lengths are given in the
interface specification.

Port budgets
------------

The functional SDC holds these external delays, counted from the mean
arrival of the clock at the port registers. In shift mode every scan port
gets 40% of the 50 ns period.

================  ==========  ==========  ==================================
ports             clock       budget      side
================  ==========  ==========  ==================================
``cur_*``         clk_pix     5.4 ns      input, north
``ref_*``         clk_pix     6.0 ns      input, south
``res_*``         clk_pix     4.8 ns      output, south
``reg_*``         clk_reg     16 ns       input and output, west
================  ==========  ==========  ==================================

Estimates
---------

The SRAM macros have a typical Liberty view only, which the flow and
sign-off use at every corner with a 10% derate on the macros' arcs. These
figures rest on it and are estimates:

- setup and hold slack at ss and ff of every path that starts or ends at a
  macro pin, above all the read data registered half a cycle after the
  falling edge and the address and control registers in front of the
  macros, together with B's hold repair on those paths;
- the transition and capacitance figures of the nets into the macros,
  whose pin loads come from the typical view;
- the clock insertion delays above, in part, because the tree drives the
  macros' clock pins with the typical view's loads;
- block power and the static IR drop, with each SRAM at 5 mW.

The Liberty views' port arcs run between the ports and the port registers,
which are standard cells.

Revision B
----------

Revision B uses 60 ps of hold uncertainty, because the chip top feeds its
clock from a longer branch, and a transition limit of 0.8 ns on every net.
Its ECO adds and resizes cells only inside the block, so its views replace
A's one for one.
