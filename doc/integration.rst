Integration notes
=================

Whydah-OCTA is delivered as the hardened block ``octa`` in two revisions. A
is the signed-off block. B is A's routed database after a hold and
transition ECO, with the same outline, pins, power grid and clock tree, so
the chip top can take either without replanning. The ports and their
behaviour are given in the interface specification; this note covers what
the chip top needs to place, feed, clock and time the block.

Views
-----

``make views`` writes the hand-off views of A into ``build/octa/views/``.
The Liberty and SPEF files are written in one session per corner, because a
session with several corners loaded gives the fast view the slow corner's
clock-to-output and hides hold misses at the top.

=====================  ===========================================  ====================================
view                   file                                         note
=====================  ===========================================  ====================================
layout                 ``build/octa/final.gds``                     with the SRAM macros' own GDS
abstract               ``views/octa.lef``                           occupied layers bloated
netlist                ``views/octa.v``                             scan chains stitched
constraints            ``views/octa.sdc``                           functional mode
timing                 ``views/octa_CORNER.lib``                    one per corner
parasitics             ``views/octa_CORNER.spef``                   one per corner
=====================  ===========================================  ====================================

The corners are ``ss_100C_1v60`` (setup and hold), ``tt_025C_1v80`` and
``ff_n40C_1v95`` (hold). The SRAM macros have a typical view only, so
every figure that rests on the macros' timing at the other corners is an
estimate.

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
whole length of the block, evenly spaced over its height. The pairs are
centred at y = 81.26 um and every 151.64 um above it, with ``VPWR`` the
lower strap and 8 um between the two. The chip top must join every strap at
both the west and the east edge, where its core ring runs.
The block's static IR drop is computed with feed points at exactly those
places. Fed from the west alone the drop would be more than twice the 3%
limit. The macro grid also leaves two short 4 um met5 pieces near the north
edge, from x = 1,587 to 4,518 um (``VPWR`` at y = 1,203.3 to 1,207.3 um,
``VGND`` at 1,210.1 to 1,214.1 um), which reach neither edge and are not
fed.

Clocks and resets
-----------------

``clk_pix`` (83.2 MHz) and ``clk_reg`` (25 MHz) are asynchronous to each
other. Each enters at the west edge and runs on a buffered trunk to the
root of its tree. The insertion delay of each clock is in the Liberty
views. In scan shift both clocks run at 20 MHz, ``scan_mode`` and
``scan_en`` are held high, and the eight chains (seven on ``clk_pix``, one
on ``clk_reg``) run from ``scan_in[i]`` to ``scan_out[i]``.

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

Revision B
----------

Revision B uses 60 ps of hold uncertainty, because the chip top feeds its
clock from a longer branch, and a transition limit of 0.8 ns on every net.
Its ECO adds and resizes cells only inside the block, so its views replace
A's one for one.
