full-16: the block laid out again with M from the own reference
===============================================================

Inputs: a clone of commit 27bcc6d (M, the mean that each current amplitude
loses before the lag products, is the mean amplitude of the A-line's own
reference, kept per reference buffer; flow as in run full-15), and ``make
-j2 all views`` from an empty build folder on a new machine, started at
15:10 UTC. Commit 438a64a then rewrote the reset of the three M registers
as a loop, because Icarus rejected the default pattern. Its synthesis
gives a netlist byte-identical to that of 27bcc6d (``synth.v``,
``flops.lst`` and the area reports compared, ``make synth`` into a folder
of its own), so this layout is the layout of 438a64a too. A clean make at
438a64a would run synthesis again and reach the same netlist.

The clone was brought to commit e1c112c (bench, model and vectors of run
tb-9, and documents; no input of a layout stage after 438a64a), and both
levels were signed off from 16:40 (A) and 17:13 (B) by the commands of
``make signoff``, run by hand: ``signoff run signoff/octa.toml --record``
and ``signoff run signoff/octa_b.toml --record``, then the own checks of
the same recipe (views of A and B, scan shift and reset check on both
netlists, B's budget, floorplan of both). The make target itself was not
used, because its synthesis key follows the RTL text of 438a64a and would
have rebuilt every stage. A's sign-off ran beside the make's last stages
(B's ECO and views), and the bench runs of tb-9 beside the layout. Pictures: ``full-16/layout.png`` (final, without fill) and
``full-16/placed.png``; the breakdown of A is ``full-16/breakdown.rst``
(``make breakdown``).

Stage times (s): synth 45, floorplan 5, pdn 13, place 208, scan 50, cts
94, grt 269, route 1,307, repair 2,350 (one round), fix 395 (two nets
split), final 23, gds 12, eco_b 1,437; the layout make took 6,527 s. A's
sign-off took 2,198 s and B's 2,542 s, partly side by side; both exited
with status 0.
The own checks took 830 s.

The global route had no overflow before or after its repair and ended at
+0.001 ns of setup at ss, which the routed extraction read as +0.209 ns.
The detailed route ended with no violation. One repair round met setup,
hold, transitions and capacitance (95 cells added or resized), and the
fix stage split two data nets between 0.8 and 1.2 ns.

Both levels read SIGNOFF OPEN, with every check passed but the cell-area
goal, which ``tb/pending`` lists::

    OPEN  goals        4 of 5 items passed, 0 s
            fail cell_area_um2: 5.0893e+05 (at most 4.6e+05) [open: ...]
    SIGNOFF OPEN octa (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN octa_b (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The own checks all passed (status 0): the views of A and B with 0 faults,
scan shift 8 of 8 chains (one of 898, six of 897 and 129 flops) and the
reset check 4 of 4 on both netlists, B's budget (``scripts/check_eco_b.py``:
159 cells added or resized, 51 added and 108 resized; no flop; hold
buffers 0.49% of the cell area, none added by the ECO; macros unchanged)
and the floorplan check of both levels (starting utilization 44.9%). The
bench, coverage and mutants checks inside sign-off ran on the bench of
e1c112c.

=====================================  ===================  ====================
figure (sign-off)                      full-15 (1ea3f60)    full-16 (27bcc6d)
=====================================  ===================  ====================
power, A (mW)                          140.57               142.05
cell area, A (um2)                     502,990              508,928
registers (cells)                      6,343                6,409
synthesized cells                      52,708               53,340
setup WNS at ss, A / B (ns)            +0.476 / +0.456      +0.236 / +0.222
hold WNS at ss, A (ns)                 +0.322               +0.179
hold WNS at tt, A (ns)                 +0.171               +0.093
hold WNS at ff, A / B (ns)             +0.087 / +0.070      +0.053 / +0.038
B ECO changes (sign-off)               121                  158
B cell area (um2)                      503,931              509,959
static IR drop, A                      1.76%                1.86%
``clk_pix`` port registers, ss         within 0.160 ns      within 0.329 ns
register arrival spread, ss (ns)       0.55                 0.56
clock-pin slew at tt (ps)              96                   96
=====================================  ===================  ====================

The RTL adds 66 flops (the reference compander and its valid delay, the
reference total and three 8-bit M registers, less the current A-line's
total) and the cell area grew by 5,938 um2, 1.2%, of
which 2,055 um2 is registers and 2,075 um2 synthesized logic. The worst
setup path at ss runs from ``u_input.u_ref_framing.count[7]`` to
``u_mem.u_ref2.u_hi.addr0_q[5]``, the address register of a reference
macro, the same family as in full-15, with 240 ps less slack; why the
placement gave it less was not examined. The hold misses that B's ECO
mends rose from 121 to 158 changes with A's lower hold slack, still far
under B's 1,500. The RTL match proves all but 175 of 6,469 register next
states, and 64 random runs of 20,000 cycles show no difference. The
flow's own extraction of B reads +0.038 ns of hold at ff, as sign-off
does.

``signoff run --release`` then ran on both levels at commit f41e65b
(documents only since e1c112c), side by side, into folders of their own
(1,970 s and 2,066 s). Both fail on the cell-area goal alone::

    SIGNOFF FAIL octa (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL octa_b (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Not run: a make of the whole flow at 438a64a (synthesis only, compared)
and ``make signoff`` as a target.
