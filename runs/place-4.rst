place-4: wrapper flops at their pins, Han-Carlson carries, density 0.7
======================================================================

Inputs: RTL of commit c6759f5; synthesis with Han-Carlson carries in place of
Kogge-Stone; the 986 wrapper flops that drive or take a macro pin directly
placed beside their pins by ``flow/octa/anchor_flops.tcl`` and held through
global placement; global placement at a density of 0.7. 4 threads; placement
took 1,420 s. The same quick global route as grt-1 judged it.

What the tools said
-------------------

::

    synthesized cells                  52,654 (55,617 with Kogge-Stone)
    cell area after synthesis          399,566 um2
    starting utilization               44.73 %
    place: 986 wrapper flops placed at their macro pins
    place clk_pix setup: WNS -0.658 ns, TNS -2.669 ns

    Layer     Resource   Demand   Usage (%)   Total Overflow
    met1        158429   243631    153.78%        132643
    met2        155920   129986     83.37%         34579
    met3        176638   130342     73.79%         21477
    met4        108195    39066     36.11%          3373
    Total                                         192072
    Total wirelength: 4706607 um

===========================  ==========  ==========
figure                       grt-1       place-4
===========================  ==========  ==========
cells                        55,617      52,654
global-route wire length     5.77 m      4.71 m
total overflow               260,442     192,072
horizontal demand / supply   134%        112%
setup WNS at placement, ss   -0.449      -0.658
===========================  ==========  ==========

Diagnosis
---------

The wiring shrank by a fifth, yet the horizontal layers still carry 112% of
their capacity. The failing setup paths are the same as in place-3: the
current compander's code register broadcast to the correlator's products
(``u_input.u_compander.code[2]`` to ``u_correlator.product[1][76]``, -0.658
ns).

Two runs before this one stopped in legalization (DPL-0033, 96 flops not in
rows): the resizer had upsized anchored flops that were still held, so they
overhung the end of their row. The flops are now held through global
placement only.

A third attempt held each unit in its band by exclusive regions, as the plan
places them (correlator, peak and current input north; warp, differential and
reference input south), with every unnamed gate assigned to the first
register that it feeds. The placer reported a minimum feasible density of 0.75
in the north band and 0.69 in the south band, and after 1,680 iterations its
overflow stood at 0.93; the run was stopped. The bands cannot hold the logic
at a routable density, so the channels must take a third of it.

Outcome
-------

Three attempts (grt-1, this run, band regions) left the horizontal demand
above the supply. To route, the horizontal wire has to fall by about 30% or
the bands have to grow by as much, and at 45% starting utilization over this
outline they cannot. This placement goes on through the rest of the flow with
overflow allowed, so that every class of violation is seen once.
