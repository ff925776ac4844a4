full-12: the macro clock gates through sign-off
===============================================

Inputs: a clean clone of commit 08d49f1 (release 1.1 with a clock gate on
each macro port, enabled by its chip select) and one ``make -j2 signoff``,
started at 23:46 UTC, beside trial runs and, from 00:22, run full-13. The
make's own stages are release 1.1's apart from the RTL and the macro
leaves of the tree script. Layout picture: ``full-12/layout.png``.

Stage times (s): synth 67, floorplan 6, pdn 16, place 211, scan 61, cts
150, grt 344, route 1,501, repair 4,938, fix 2,276, final 51, gds 27,
eco_b 2,100. The repair and fix stages ran beside full-13's route and a
trial, with a load of 16 to 20 on 15 cores.

Sign-off of A reads FAIL with 28 checks passed and the goals check failed
on the cell-area goal alone (513,600 um2 against 460,000). The open-items
list then held only the lock's ``*`` row, which names no item; with the
rows now in ``tb/pending`` the same figures read OPEN. The power goal is
met, and the mutants check passes (26 of 30, control 17 of 20), so the
``tool:`` row of release 1.1 is gone.

::

    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    FAIL  goals        4 of 5 items passed
          power_mw       139.48 (at most 155)
          cell_area_um2  5.136e+05 (at most 4.6e+05)
    SIGNOFF FAIL octa (not signed off): 28 passed; failed: goals

=====================================  ============  ============
figure (A)                             full-11       full-12
=====================================  ============  ============
power (mW)                             172.94        139.48
  clock network                        27.15         27.43
  sequential                           24.57         24.62
  combinational                        25.05         24.83
  macros, Liberty part                 46.17         12.60
  macros, fixed 5 mW each              50.00         50.00
cell area (um2)                        511,720       513,600
setup WNS at ss (ns)                   +0.692        +0.907
hold WNS at ss / tt / ff (ns)          +0.185 / +0.086 / +0.031  +0.232 / +0.119 / +0.054
clock-pin slew at tt (ps)              99            99
register arrival spread at ss (ns)     0.66          0.67
``clk_pix`` port registers from mean   0.198         0.252
static IR drop                         2.01%         1.79%
B ECO cells added or resized           166           121
=====================================  ============  ============

The gates take 34 mW off the macros, as the breakdown of run bd-1 gave
from the chip-select duty, and cost 1,900 um2 (16 gates, their clones and
the macro leaves). The rest of the block is within 1% of release 1.1.

Revision B's ECO added or resized 121 cells (125 with the fix step's, by
``scripts/check_eco_b.py``: 40 added, 85 resized), no flop, hold buffers
0.62% of the cell area. B's sign-off reads FAIL with 29 checks passed and
the cell-area goal failed alone (514,447 um2), for the same reason as A.
B's figures: power 139.52 mW, setup +0.907 ns, hold +0.214 / +0.103 /
+0.036 ns at ss / tt / ff, IR drop 1.79%, frozen check 0 changes.

The make ended at 04:29:54 UTC with status 2, because both sign-off
statuses were 1. Its own checks all passed: views of A and B with 0
faults, scan shift 8 of 8 chains and the reset check 4 of 4 on both
netlists, B's ECO budget, and the floorplan check on both levels
(starting utilization 45.0%).

