full-6: both levels from one ``make -j2 signoff`` on a clean checkout
=====================================================================

A fresh clone of commit 264dab0 in an empty build folder (the build link
pointing at an empty cache folder) ran a single ``make -j2 signoff``: every
stage of A, the repair stage, B's ECO, both sign-offs
(``signoff run ... --record``, every check) and the project's own checks.
Stages at 8 threads, placement at 4. The flow is that of full-5 with the
fixes made since: the parasitics source of the repair, no double width on
clock nets, clock nets rerouted where the repair changed them, and met1
and met2 closed over the macro outlines in the route of a changed
database. It does not yet have the fitted wire capacitance, the tied
constant nets or the split clock nets (run rc-1).

Stage times (seconds, from the make log)::

    synth: 108   floorplan: 7   pdn: 19   place: 1527   scan: 65   cts: 199
    grt: 1102    route: 2106    repair: 2749   final: 40

Up to the detailed route
------------------------

Every stage repeated full-4 and full-5 exactly::

    grt: total overflow 410 (left to the detailed router up to 500)
    grt: ss_100C_1v60 setup WNS -0.017 ns TNS -0.046 ns, hold WNS 0.291 ns TNS 0.000 ns
    route: 0 violations after detailed route

Repair stage
------------

The same figures as repair-2, since the script differs only in rerouting
the changed clock nets and in the macro obstructions of the route
session::

    repair: before ss_100C_1v60 setup WNS -2.696 ns TNS -354.521 ns, hold WNS 0.072 ns TNS 0.000 ns
    repair: 1426 antenna diodes placed
    repair: wires of 16 changed clock nets destroyed
    repair: after ss_100C_1v60 setup WNS -0.244 ns TNS -0.268 ns, hold WNS 0.217 ns TNS 0.000 ns
    repair: after 53 slew and 0 capacitance violations
    route: 20 routing obstructions over the macro outlines on met1 and met2
    route: wires of 56775 data nets destroyed
    route: global route overflow 870
    [INFO DRT-0199]   Number of violations = 29363.
    [INFO DRT-0199]   Number of violations = 11607.
    [INFO DRT-0199]   Number of violations = 8781.
    [INFO DRT-0199]   Number of violations = 1400.
    [INFO DRT-0199]   Number of violations = 237.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:38:04, elapsed time = 00:34:33, memory = 4001.88 (MB), peak = 4313.74 (MB)
    route: 0 violations after detailed route
    [INFO ANT-0002] Found 393 net violations.

Sign-off of A
-------------

``signoff run signoff/octa.toml --record``::

    PASS  lock, design, size, structure, equiv, bench, coverage, gatesim, crossings, parasitics,
          corners, grid, placement, macros, power, constrained, exceptions, sdc, ir
    OPEN  antenna      fail nets: 393 nets break an antenna rule: _00150_ on met3 at
                       u_correlator.product[4][8]$_DFF_P_/D (ratio 699.12, at most 400.00) ...
    OPEN  electrical   fail slew/func/ss_100C_1v60: 389 pins over; worst _56340_/A 6.152 ns (at most 1.2)
                       fail capacitance/func/ss_100C_1v60: 13 pins over; worst _75809_/X 553.1 fF (at most 353.4)
    OPEN  slack        fail setup/func/ss_100C_1v60: -2.1705 ns (at least 0), u_input.u_cur_framing.count[7]
                       $_DFFE_PN0P_/Q to u_correlator.window[12][3]$_DFFE_PP_/D; 244 of 12853 endpoints miss,
                       by 156.5 ns in all
                       (hold passes in both modes at every corner)
    OPEN  clocks       fail port_skew/func/ss_100C_1v60/clk_pix: 0.60171 ns (at most 0.5),
                       u_input.ref_data_q[20]$_DFF_P_/CLK at 8.412, mean 7.81; 38 of 104 port registers over
    FAIL  routing      fail pending/*: nothing fails under the pending row octa:routing: remove the row
    FAIL  lvs          fail pending/*: nothing fails under the pending row octa:lvs: remove the row
    OPEN  mutants      24 of 30 caught; OPEN rtl (tool, the same 14 registers)

Routing and LVS are clean: with the macro outlines closed on met1 and
met2, no route entered ``u_mem.u_cur0.u_lo`` again. They fail only because
their pending rows from full-5 were still in place; the rows are gone now.

The worst setup path runs from ``u_input.u_cur_framing.count[7]`` on the
register tree to ``u_correlator.window[12][3]`` on the correlator's gated
tree (sign-off's ``setup.rpt``). The launch clock arrives at 8.013 ns
after the 3.228 ns trunk and eleven more stages; the capture clock at
6.888 ns (early, 5% OCV) through the clock gate and six stages, with
0.307 ns given back for the common trunk. About 1.1 ns of the 2.17 ns
miss is the clock: the two trees part right after the trunk, so 4.8 ns of
each is not common and pays the OCV twice, and the register tree is
slower than the gated one. The data path takes 11.58 ns from the
register's output.

The worst slew pin is again ``_56340_/A`` (6.15 ns), on the constant net
that placement now ties (run rc-1). Port skew stays at 0.60 ns with 38
registers late, without any double-width clock net: full-5's explanation
(double width moved the tree's balance) was wrong. The late register
``u_input.ref_data_q[20]`` hangs on a leaf buffer of its own
(``clkbuf_lone_*``) that the tree script adds to registers left on branch
nets, one stage more than its neighbours.

Revision B
----------

B's ECO on this A (``build/octa_b/eco.rpt``)::

    cells added                                         229
      of which hold buffers                              13
    cells resized                                       840
    cells added or resized (bar 1,500)                 1069
    flops added                                           0
    hold buffers added, share of cell area (%)         0.03

                                               before    after
    clock nets over 0.8 ns at ss_100C_1v60          4        4
    data nets over 0.8 ns at ss_100C_1v60         916      280
    hold misses at ff_n40C_1v95, func               1        0
    setup WNS at ss_100C_1v60 (ns)                      -0.297

Its route session: 57,057 data nets' wires destroyed, global route 912
tracks over, detailed route 0 violations. ``signoff run
signoff/octa_b.toml --record``::

    PASS  lock, design, structure, bench, size, crossings, coverage, equiv, grid, gatesim, macros,
          placement, corners, frozen, power, constrained, exceptions, sdc, ir (2.71%)
    OPEN  antenna      400 nets
    OPEN  electrical   fail slew/func/ss_100C_1v60: 1672 pins over; worst _56340_/A 6.691 ns (at most 0.8)
                       fail capacitance/func/ss_100C_1v60: 2 pins over; worst _75485_/X 442 fF (at most 353.4)
    OPEN  slack        fail setup/func/ss_100C_1v60: -2.0171 ns, the path of A's worst; 197 of 12853 endpoints miss
                       fail hold/func/ff_n40C_1v95: -0.003745 ns, u_correlator.sums[265]$_DFFE_PP_/Q to
                       u_peak.pair_value_q[3][5]$_DFFE_PP_/D; 1 of 12847 endpoints miss
    OPEN  clocks       fail port_skew/func/ss_100C_1v60/clk_pix: 0.59542 ns, 38 of 104 port registers over
    FAIL  routing, drc, lvs, parasitics: nothing fails under their pending rows from full-5 (rows removed)
    OPEN  mutants, rtl (tool)

The ECO's estimate of 280 data nets over 0.8 ns rested on the rule
capacitance (run rc-1); sign-off found 1,672 pins.

Own checks
----------

``make signoff`` then ran the project's scripts::

    scan_shift: 8 passed, 0 failed        (A's final netlist; 929 shift cycles)
    reset_xcheck: 4 passed, 0 failed      (A)
    scan_shift: 8 passed, 0 failed        (B)
    reset_xcheck: 4 passed, 0 failed      (B)
    PASS cells added or resized: 1069 (229 added, 840 resized), at most 1500
    PASS hold buffers: 1.16% of 500070 um2 of cells (0.03% added by the ECO), under 8%
    PASS macros unchanged: 10 of 10 in their places, 10 expected
    PASS flops added: 0, none allowed
    FLOORPLAN CHECK PASSED: build/octa/final.odb
    FLOORPLAN CHECK PASSED: build/octa_b/final.odb

Both sign-offs end in SIGNOFF FAIL, for the stale pending rows and the
open items above; ``make signoff`` therefore exits non-zero.
