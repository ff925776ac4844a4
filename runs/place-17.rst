place-17: area mapping by unit and smaller bus repeaters
========================================================

Inputs: the RTL of commit 08d49f1 with ``flow/synth.tcl`` mapping a list of
modules with ``amap`` and the rest with the delay script (trials p1 and
p3), and ``flow/octa/place.tcl`` keeping buf_12, buf_16 and clkbuf_16 out
of placement's repair_design (p2 and p3). Each trial ran from synthesis to
the global route in a build folder of its own, beside run full-12. Trial
p2 is the flow of commit 6444e3b.

==========================  ===========  ===========  ===========  ===========
figure                      g1           p1           p2           p3
==========================  ===========  ===========  ===========  ===========
synthesized area (um2)      402,906      380,361      380,361      376,496
setup WNS at placement      +0.147       +0.115       +0.128       -0.032
setup WNS after the tree    +0.060       +0.051       +0.053       +0.067
setup WNS at global route   +0.191       +0.066       +0.026       -1.042
hold WNS at ff, global      +0.074       +0.057       +0.045       +0.060
nets at 0.8 to 1.2 ns       49           163          173          171
overflow                    0            0            0            0
cell area at global route   510,349      489,937      482,723
==========================  ===========  ===========  ===========  ===========

g1 is the release 1.1 flow with the macro clock gates (run place-16). p1
maps the product trees, lag products, window sums, logarithms, Booth
digits, the differential and warp units and the two register files for
area. Against the whole-design ``amap`` of place-16 it gives up 9,000 um2
of the saving but keeps the correlator, the peak tracker and the input
and memory paths on the delay mapping, and setup holds at the global
route. p2 adds the smaller repeaters: placement's repair then inserts 44
more buffers for 7,200 um2 less, and the global route keeps 0.026 ns of
setup. p3 also maps the peak tracker, the fraction divider, the port
readers, the compander and the slide queue for area, which saved another
3,900 um2 at synthesis but missed setup by 1.04 ns at the global route,
again on the framing counter's paths into the correlator's
``slide_left``, which pass the slide queue and the port readers.

The trials leave more data nets between 0.8 and 1.2 ns at the global
route (163 to 173, against 49), which the later repair rounds and
revision B's ECO take up.

Gate clones for four leaves
---------------------------

A tree in which each gate clone drives up to four leaf buffers, instead of
one, would save about 210 clones (4,700 um2) and 1.5 mW. On p2's scan
database the tree script stopped on its own check: a clone's net reached
a leaf buffer 1.0 ns late at ss (over 0.8 ns), and the balance needed 2,314
delay stages against 1,392. The leaves of one clone lie too far apart for
a single sdlclkp_4, so the clones stay one for each leaf.
