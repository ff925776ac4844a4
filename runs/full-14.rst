full-14: the block laid out again after the far-shift and crossing mends
========================================================================

Inputs: a clone of commit 0ca393e (the lag sums over a common pixel
range, and the crossing launches qualified by the sender's reset; flow as
run full-13 with the repeated fix step of commit d9036c9), and ``make -j2
all views`` from an empty build folder, started at 18:36 UTC. The clone was
then brought to commit 0a2a61d, whose changes after 0ca393e are the model,
bench, vectors, documents, records and the sign-off configurations'
crossing reasons, none of them an input of a layout stage, and ``make -j2
signoff`` ran at 21:03 with nothing of the layout rebuilt. A run of CI and
the survivor proofs ran beside the layout, and an early sign-off of A
without ``--record`` beside B's ECO. Pictures: ``full-14/layout.png``
(final, without fill) and ``full-14/placed.png``; the breakdown of A is
``full-14/breakdown.rst`` (``make breakdown``).

Stage times (s): synth 38, floorplan 4, pdn 12, place 154, scan 36, cts 81,
grt 317, route 1,261, repair 3,905 (three rounds), fix 822 (one split
round, 9 nets), final 34, gds 14, eco_b 1,247; the layout make took 8,256 s
and the sign-off make 2,528 s, 10,784 s in all.

Both levels read SIGNOFF OPEN, with every check passed but the cell-area
goal, which ``tb/pending`` lists::

    OPEN  goals        4 of 5 items passed, 0 s
            fail cell_area_um2: 4.9093e+05 (at most 4.6e+05) [open: ...]
    SIGNOFF OPEN octa (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN octa_b (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The make ended with status 0. Its own checks all passed: the views of A
and B with 0 faults, scan shift 8 of 8 chains (877, six of 876 and 129
flops) and the reset check 4 of 4 on both netlists, B's budget (``scripts/check_eco_b.py``: 129 cells added or
resized, 61 added and 68 resized, which are the ECO's 120, the fix step's 2
buffers and 7 antenna diodes of the routes; no flop, hold buffers 0.50% of
the cell area) and the floorplan check of both
levels (starting utilization 44.7%).

=====================================  ===================  ===================
figure (sign-off)                      full-13 (6444e3b)    full-14 (0ca393e)
=====================================  ===================  ===================
power, A (mW)                          139.57               139.71
cell area, A (um2)                     485,200              490,931
registers (cells)                      6,247                6,262
synthesized cells                      49,725               50,472
setup WNS at ss, A / B (ns)            +0.632 / +0.629      +0.558 / +0.563
hold WNS at ss, A (ns)                 +0.227               +0.199
hold WNS at tt, A (ns)                 +0.090               +0.094
hold WNS at ff, A / B (ns)             +0.036 / +0.016      +0.067 / +0.046
B ECO changes (sign-off)               152                  122
B cell area (um2)                      486,214              491,744
static IR drop, A                      1.76%                1.83%
``clk_pix`` port registers, ss         within 0.27 ns       within 0.294 ns
clock-pin slew at tt (ps)              99                   94
=====================================  ===================  ===================

The RTL adds 15 flops (the lag-0 position counter, the product gate and
the two qualifying flops) and the range compare, and the cell area grew by
5,700 um2, 1.2%. The worst setup path at ss runs from
``u_input.ref_sol_q`` to ``u_mem.u_ref2.u_hi.addr0_q[3]``, the address
register of a reference macro. B's fix step found 7 pins over 0.8 ns on B's extraction, split their 2
nets, and its second round found none. B's sign-off hold at ff is
+0.046 ns with B's 60 ps. The flow's own extraction of B read -0.003 ns
at ff, and of A +0.017 ns against sign-off's +0.067. The flow's timing and
sign-off's differ by about 50 ps at ff on both levels; the cause was not
examined in this run.

Afterwards ``signoff run --release`` ran on both levels of the same
databases at commit bab2473 (documents only since 0a2a61d), into folders
of their own, beside a CI run. Both fail on the cell-area goal alone,
which a release may not leave open; every other check passes::

    SIGNOFF FAIL octa (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL octa_b (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Not run: a clean-clone make with nothing beside it, which a release needs.
