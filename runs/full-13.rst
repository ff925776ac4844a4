full-13: area mapping and smaller repeaters through sign-off
============================================================

Inputs: a clean clone of commit 6444e3b (run full-12's RTL and tree, the
arithmetic arrays and register files mapped with ``amap`` and sized to
9 ns, buf_8 at most as placement's bus repeaters) and one ``make -j2
signoff``, started at 00:22 UTC beside run full-12 and trials. Pictures:
``full-13/layout.png`` (final, without fill) and ``full-13/placed.png``.

Stage times (s): synth 67, floorplan 6, pdn 17, place 247, scan 57, cts
123, grt 329, route 3,193, repair 5,389, fix 728, final 37, gds 23, eco_b
2,087. The route and repair ran with a load of 16 to 20 on 15 cores, so
their times are not comparable with full-11's.

A's sign-off reads FAIL with 28 checks passed and the goals check failed
on the cell-area goal alone, for the same want of a ``tb/pending`` row as
full-12. Every other check passes, the mutants check included.

::

    FAIL  goals        4 of 5 items passed
          power_mw       139.57 (at most 155)
          cell_area_um2  4.852e+05 (at most 4.6e+05)
    SIGNOFF FAIL octa (not signed off): 28 passed; failed: goals

=====================================  ==================  ==================  ==================
figure (A)                             full-11             full-12             full-13
=====================================  ==================  ==================  ==================
power (mW)                             172.94              139.48              139.57
  clock network                        27.15               27.43               28.62
  sequential                           24.57               24.62               24.69
  combinational                        25.05               24.83               23.66
  macros, with 5 mW each fixed         96.17               62.60               62.60
cell area (um2)                        511,720             513,600             485,200
  registers (synthesis)                167,945             167,945             167,945
  logic (synthesis)                    196,682             196,642             191,372
  buffers, inverters (synthesis)       37,815              37,871              20,604
  placement's buffers and upsizing     62,418              61,652              56,402
  clock tree, delay cells and clones   32,394              33,872              35,079
  hold buffers                         2,552               3,173               2,392
synthesized / placed cells             53,206 / 60,083     53,238 / 60,299     49,725 / 57,222
setup WNS at ss (ns)                   +0.692              +0.907              +0.632
hold WNS at ss / tt / ff (ns)          +0.185/+0.086/+0.031  +0.232/+0.119/+0.054  +0.227/+0.090/+0.036
``clk_pix`` insertion at ss, mean      6.94                6.79                7.09
register arrival spread at ss (ns)     0.66                0.67                0.64
static IR drop                         2.01%               1.79%               1.76%
=====================================  ==================  ==================  ==================

The area mapping took 22,000 um2 off the synthesized logic and buffers,
and the smaller repeaters 5,000 um2 off placement's repair. The tree came
out 1,200 um2 larger, with 1,392 delay cells against 1,089 in full-12,
and the clock network 1.2 mW higher. The cell area is 5.2% under release
1.1 and 5.5% over the goal.

Revision B
----------

B's ECO added or resized 146 cells (152 with its fix step's, by
``scripts/check_eco_b.py``: 64 added, 88 resized), no flop, hold buffers
0.49% of the cell area. B's sign-off reads FAIL with 28 checks passed and
two failed: the cell-area goal (486,214 um2) and the transition limit.

::

    slew/func/ss_100C_1v60 2 pins over; worst fix_buffer_210314/A 1.069 ns (at most 0.8), _45118_/Y 1.069 ns (at most 0.8)
    SIGNOFF FAIL octa_b (not signed off): 28 passed; failed: electrical, goals

B's fix step had split that net once, and its first half, from a weak
driver to the new buffer, routed to 1.07 ns. The step split only once and
reported the two pins in its own figures after extraction ("fix:extracted
2 slew"). ``flow/octa/fix.sh`` now repeats the split on its own result, up
to three rounds. On a copy of full-13's B folder the second round split
the net again, and the extraction after it showed no transition over
0.8 ns at ss. Sign-off's electrical and slack checks on that database
(``--only electrical,slack``, B's finish step run again, A's final
database as in full-13) pass: 19 of 19 and 39 of 39 items, setup +0.629
ns, hold +0.016 ns. The rest of B's sign-off was not run on it. Other B
figures from full-13:
power 139.61 mW, setup +0.629 ns, hold +0.203 / +0.067 / +0.016 ns at ss /
tt / ff, IR drop 1.76%, frozen check passes.

The make ended at 05:06:10 UTC with status 2, as both sign-off statuses
were 1. Its own checks all passed: views of A and B with 0 faults, scan
shift 8 of 8 chains and the reset check 4 of 4 on both netlists, B's ECO
budget, and the floorplan check on both levels (starting utilization
44.7%).
