place-5: outline from 45% utilization as sign-off counts it
===========================================================

Inputs: RTL of commit c6759f5; synthesis of commit 083ebc5 (arrays mapped to
flops word by word, 52,535 cells, 398,754 um2); floorplan, grid and placement
of commit 3e3edba. 4 threads; placement took 1,220 s. The quick global route
of ``make congestion`` judged it.

Cause
-----

Runs place-4 and full-1 counted starting utilization over the core less the
macros. That gave a strip of 4,644.56 x 834.60 um whose two bands (56 and 85
um) had to carry every east-west wire on met1 and met3, at about 112% of
their capacity. Sign-off counts utilization as cells, taps and macros over
the core, and read that outline at 87%. Counted the same way, 45% and 5:1
give a die of 6,102.30 x 1,226.28 um, with bands of 213 and 320 um and
channels of 297 um (port 0) and 173 um (reference port 1). The channels now
hold logic in two dimensions beside the macros that it reads, so the
channel-mouth blockages were dropped. Three pairs of 8 um met5 straps in
each band carry the supply along the longer strip.

What the tools said
-------------------

::

    die_width_um 6102.30
    die_height_um 1226.28
    start_utilization_pct 44.82
    north_band_um 213.08
    south_band_um 319.66
    [INFO GPL-0019] Utilization:                     9.977 %
    place: 986 wrapper flops placed at their macro pins
    place clk_pix setup: WNS 0.857 ns, TNS 0.000 ns
    [WARNING GRT-0115] Global routing finished with congestion.
    22 gcells with an overflow of 1, all along the north edge of CUR1L and CUR1H

The GPL utilization is the cells over the free area of the core: the logic
is gathered at a density of 0.6 in two clusters (north band and the
REF1L|CUR0L channel, south band and the CUR0H|CUR1L channel), as the
picture shows.

========================================  ===========  ===========
figure                                    place-4      place-5
========================================  ===========  ===========
die (um)                                  4,644 x 835  6,102 x 1,226
utilization, cells over core less macros  44.73%       (10% of free area)
utilization as sign-off counts it         87%          44.82%
cells after synthesis                     52,654       52,535
cell area after placement (um2)           456,766      439,306
setup WNS at placement, ss (ns)           -0.658       +0.857
horizontal wire, estimated (m)            2.92         2.30
global-route overflow (quick run)         192,072      22
========================================  ===========  ===========

The estimated wire sums each net's horizontal extent with a Steiner
allowance, from the placed database. The 22 overflows lie in the row of
gcells that straddles the macros' north edge, where the macro blocks every
vertical track and the port-0 control pins of the current macros are
reached. The flow's global route, with 50 congestion iterations, goes on
from the clock tree.

Not checked here: detailed routing, timing after the clock tree, IR drop.
