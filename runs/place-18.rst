place-18: latency balance at the tree nodes
===========================================

Inputs: trial p2's scan database (the flow of commit 6444e3b, run
place-17) and the tree script of that commit with ``place-18/node_balance.patch``
applied, then the global-route stage of the same commit. The patch is not
in the flow. Both steps ran at 8 threads beside runs full-12 and full-13.

The tree script adds ``clkbuf_2`` stages in front of every leaf that
comes out early, one for each 0.25 ns. In release 1.1 that took 1,066
cells (5,300 um2, 3.8 mW), and p2's tree 1,392. Most early leaves share
their earliness with every other leaf below the same node, so the patch
first puts the stages that all leaves below a tree buffer need in front of
that buffer, from the root down, and each leaf then takes only what is
left. This is the open fix of CK-6 in the design review.

=====================================================  ===========  ===========
figure (ss, placement estimates unless named)          p2           place-18
=====================================================  ===========  ===========
delay stages                                           1,392        258
of which in front of tree buffers                      0            67
register clock arrivals, min to max (ns)               6.899-7.419  7.004-7.363
spread of the arrivals (ns)                            0.520        0.359
``clk_pix`` port registers, furthest from the mean      0.176        0.139
non-common clock delay, mean of 100 worst paths (ns)   5.225        4.920
setup WNS after the tree's repair                      +0.053       +0.196
setup WNS at the global route                          +0.026       +0.037
hold WNS at ff, global route                           +0.045       +0.071
cell area at the global route (um2)                    482,723      476,795
=====================================================  ===========  ===========

The worst clock-net slew went from 0.399 to 0.408 ns (a delay cell's
input), and the worst clock-pin slew stayed at 0.154 ns at ss. The patch
saves 5,900 um2 and, from release 1.1's figure per delay cell, about 4 mW.
It was not routed, and no sign-off ran on it, so the routed spread and the
hold figures after the route are unknown.
