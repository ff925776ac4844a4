full-15: the block laid out again with the mean-subtracted correlator
=====================================================================

Inputs: a clone of commit 1ea3f60 (each current amplitude less M, the mean
amplitude of the last complete current A-line, enters the lag products;
sums 27 bits; flow as in run full-14), and ``make -j2 all views`` from an
empty build folder, started at 01:51 UTC. The clone was then brought to
commit 7b88ba0, whose changes after 1ea3f60 are the model, bench, vectors,
survivor proofs, documents and records, none of them an input of a layout
stage (the stage keys were compared), and ``make -j2 signoff`` ran at
03:52 with nothing of the layout rebuilt. The bench work of run tb-7, a
numerical check of the specification and a CI run shared the machine.
Pictures: ``full-15/layout.png`` (final, without fill) and
``full-15/placed.png``; the breakdown of A is ``full-15/breakdown.rst``
(``make breakdown``).

Stage times (s): synth 38, floorplan 4, pdn 14, place 185, scan 36, cts 84,
grt 248, route 1,431, repair 3,347 (two rounds), fix 59 (nothing to split),
final 22, gds 11, eco_b 1,352; the layout make took 7,177 s and the
sign-off make 3,134 s, 10,311 s in all.

The global route had no overflow before or after its repair and ended at
-0.002 ns of setup at ss, which the routed extraction read as +0.519 ns.
The first antenna round of the repair stage put 775 diodes on 672 nets,
and the route after it stopped once on DRT-1231 (a reset pin of
``u_differential`` without an access point); the stage destroyed the wires
of the 20 nets around it and routed again, as it is written to. Six more
rounds left no antenna net.

Both levels read SIGNOFF OPEN, with every check passed but the cell-area
goal, which ``tb/pending`` lists::

    OPEN  goals        4 of 5 items passed, 0 s
            fail cell_area_um2: 5.0299e+05 (at most 4.6e+05) [open: ...]
    SIGNOFF OPEN octa (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN octa_b (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The make ended with status 0. Its own checks all passed: the views of A
and B with 0 faults, scan shift 8 of 8 chains (five of 888, two of 887
and 129 flops) and the reset check 4 of 4 on both netlists, B's budget
(``scripts/check_eco_b.py``: 126 cells added or resized, 59 added and 67
resized; no flop; hold buffers 0.49% of the cell area, none added by the
ECO) and the floorplan check of both levels (starting utilization 44.9%).

=====================================  ===================  ===================
figure (sign-off)                      full-14 (0ca393e)    full-15 (1ea3f60)
=====================================  ===================  ===================
power, A (mW)                          139.71               140.57
cell area, A (um2)                     490,931              502,990
registers (cells)                      6,262                6,343
synthesized cells                      50,472               52,708
setup WNS at ss, A / B (ns)            +0.558 / +0.563      +0.476 / +0.456
hold WNS at ss, A (ns)                 +0.199               +0.322
hold WNS at tt, A (ns)                 +0.094               +0.171
hold WNS at ff, A / B (ns)             +0.067 / +0.046      +0.087 / +0.070
B ECO changes (sign-off)               122                  121
B cell area (um2)                      491,744              503,931
static IR drop, A                      1.83%                1.76%
``clk_pix`` port registers, ss         within 0.294 ns      within 0.160 ns
register arrival spread, ss (ns)       0.69                 0.55
clock-pin slew at tt (ps)              94                   96
=====================================  ===================  ===================

The RTL adds 81 flops (the 18-bit amplitude total, M and two start
delays, and one more bit in each amplitude copy, product and sum and in
the peak tracker's values and divider) and signed multipliers, and the cell area grew by 12,059 um2, 2.5%,
of which 8,200 um2 is synthesized logic and 2,300 um2 registers. The worst
setup path at ss runs from ``u_input.u_ref_framing.count[7]`` to
``u_mem.u_ref2.u_hi.addr0_q[0]``, the address register of a reference
macro, as in full-14. The equivalence of the final netlist with the RTL
proves all but 174 of 19,721 compare points, which pass 20,000 random
cycles. Of them 134 are lag product bits (113 in full-14) and the other
40 the warp's kernel digits and product-tree registers, as in full-14.

The flow's own extraction and sign-off now agree on hold at ff to the
picosecond on both levels (A +0.087, B +0.070 ns). In full-14 they differed
by about 50 ps; the cause was not examined in either run.

Sign-off again at commit 0ee6de5
--------------------------------

Run tb-8 then added a third speckle B-scan (+60.4 pixels) to the bench,
so the sign-off ran again on the same databases at commit 0ee6de5, with
nothing of the layout rebuilt. Beside it ran ``signoff run --release`` on
both levels (commit e2a80d6, into folders of their own) and a CI run. Four
sign-offs at once ran the machine out of memory, and the kernel killed the
release run of B and the make's sign-off of B (about 10 GB each). B's
sign-off was then run alone by ``make signoff_b`` (2,166 s). The make's own checks
passed again (views, scan, reset, B's budget, floorplan), but the make
ended with status 2 after 4,462 s, because it reads B's status of the killed
run. A's figures equal those of the first sign-off, and both levels read
as before::

    SIGNOFF OPEN octa (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN octa_b (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of these two sign-offs. The release
run of A fails on the cell-area goal alone, as in full-14::

    FAIL  goals        4 of 5 items passed, 0 s
            fail cell_area_um2: 5.0299e+05 (at most 4.6e+05) [open: ...]
    SIGNOFF FAIL octa (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The release run of B was started again alone at commit df1acd7
(documents only since 0ee6de5) and fails on the cell-area goal alone::

    SIGNOFF FAIL octa_b (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Not run: a clean-clone make with nothing beside it.
