full-8: the net-name fix through both sign-offs
===============================================

Inputs: a clean clone of commit 747d168 (the clock net names of commit
cf3d2ac) with an empty build folder, ``make -j2 signoff ALLOW_OVERFLOW=1``
at ``THREADS=8``, which the end of the last session stopped in the repair
stage. The same folder was then taken on at commit 2edf14c, whose flow
differs only in the repair stage (``REPAIR_ROUNDS`` of 3, and a second
transition repair after the setup and hold repair), so every stage up to
the detailed route was kept by its key. The repair stage stopped in its
third round (below), and the database of its second round was carried on
by hand to the final database, both GDS files, B's ECO and both sign-offs
(``make -j2 signoff -o ...``, the stages before the final one held as
built). It is a trial and not a clean run. The global route overflowed by
118 tracks, the fault that run grt-3 removed.

What the tools said
-------------------

::

    grt: overflow 118 after repair
    grt:end ss_100C_1v60 setup WNS -0.417 TNS -1.841, hold WNS 0.117 TNS 0.000 (ns)
    route: 0 violations after detailed route
    route:extracted ss_100C_1v60 setup WNS 0.561 TNS 0.000, hold WNS 0.122 TNS 0.000 (ns)
    route:extracted tt_025C_1v80 setup WNS 2.710 TNS 0.000, hold WNS -0.013 TNS -0.013 (ns)
    repair: 158 cells added or resized, wires of 537 nets destroyed
    route: antenna round 1, 718 nets over the ratio
    route: 901 diodes in this session, 2 antenna nets left
    repair_1:extracted 63 slew and 2 capacitance violations
    repair: 42 cells added or resized, wires of 125 nets destroyed
    route: antenna round 5, 0 nets over the ratio
    repair_2:extracted ss_100C_1v60 setup WNS 0.879 TNS 0.000, hold WNS 0.219 TNS 0.000 (ns)
    repair_2:extracted 11 slew and 0 capacitance violations
    repair_2:extracted ff_n40C_1v95 setup WNS 4.151 TNS 0.000, hold WNS 0.014 TNS 0.000 (ns)
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_45774_/Y' and net '_01712_' at grid (693450, 1010850): found route to 1 pins, expected 2
    eco: 110 cells added or resized (bar 1,500), 0 flops added, hold buffers 0.00% of cell area (bar 8%)

A's sign-off::

    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 11 pins over; worst u_mem.u_cur1.u_hi.din0_q[9]$_DFF_P_/D 1.707 ns (at most 1.2)
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    figures: setup_slack_ns=0.879 hold_slack_ns=0.0658 port_skew_ns=0.4035 clock_skew_ns=0.820
             clock_slew_ps=95.2 ir_drop_pct=2.10 power_mw=175.1 cell_area_um2=516,155 utilisation_pct=46.5
    SIGNOFF FAIL octa (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, antenna,
             power, ir, parasitics, slack, clocks; open: mutants, electrical

Every check in the failed list passed all its own items and failed only
on its row in ``signoff/pending``, which still described full-7 and under
which nothing failed any more.

B's sign-off::

    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  lvs          10 of 10 items passed
    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 39 pins over; worst u_mem.u_cur1.u_hi.din0_q[9]$_DFF_P_/D 1.707 ns (at most 0.8)
            fail slew/func/tt_025C_1v80: 8 pins over; worst u_mem.u_cur1.u_hi.din0_q[9]$_DFF_P_/D 1.182 ns (at most 0.8)
            fail slew/func/ff_n40C_1v95: 2 pins over; worst u_mem.u_cur1.u_hi.din0_q[9]$_DFF_P_/D 0.811 ns (at most 0.8)
    figures: setup_slack_ns=0.886 hold_slack_ns=0.0446 eco_changes=110 port_skew_ns=0.412 ir_drop_pct=2.10
    SIGNOFF FAIL octa_b (not signed off): 15 passed; failed: gatesim, size, equiv, rtl, structure, crossings,
             frozen, power, ir, parasitics, slack, clocks, goals; open: mutants, electrical

As on A, every failed check failed only on its stale pending row. B's ECO
changed 110 cells (37 added, 73 resized, no flop, no hold buffer) and
counted 16 data nets still over 0.8 ns on its own parasitics; sign-off
counts 39 pins on them. The project's own checks passed: scan shift
through all 8 chains (875, six of 874 and 128 flops) and the four-state
reset check on both final netlists, B's cell budget, and the floorplan
check of both databases.

Diagnosis
---------

With the clock nets named apart from their buffers, the netlist reader
takes the final netlist, and every check that full-7 could not run now
runs. On A, equivalence, the RTL match, structure, crossings, gate-level
simulation, power, IR drop and parasitics pass, and so do slack and the
clock checks, on the whole clock wire. The hold misses of full-7's own
re-extraction do not come back: the repair rounds see them now and mend
them (tt -0.013 ns after the detailed route, +0.057 ns after round 2).

Three faults remained in the flow, each found here and fixed in a later
commit.

The second transition repair after the setup and hold repair (commit
2edf14c) stopped round 3 on RSZ-0074, a resized cell whose net no longer
matched its global route. It was added on a wrong guess. The transition
misses that it was meant for come from the nets that the antenna rounds
route again (63 pins after round 1, 11 after round 2), and the next
round's first repair mends most of them. Commit c07cbd1 takes it out.

The last 11 pins over 1.2 ns are four ``buf_12`` repeaters on the current
macros' write data and one ``o21ai_4``, routed along the north row's pin
edge at up to four times their span. Run fix-1 shows the cause and the
stage that commit 66c7973 adds for them.

Two antenna nets kept a met1 side-area ratio over 400 through six rounds
of round 1 (463 on ``u_mem.u_cur0.lo_rdata0[15]``). The met1 wire from the
flop's ``SCD`` pin runs 104 um east to a repeater, and every diode placed
beside the flop was joined through met2, so none of them shared that
piece of met1. Routing the net again from scratch gave the same wire. The
second round's repair rebuffered both nets, and its antenna rounds ended
with none left.

Before and after
----------------

=============================================  ======================  ============
figure                                         full-7                  full-8
=============================================  ======================  ============
global-route overflow after repair             118                     118
setup at ss, sign-off (WNS, ns)                +0.939 (renamed)        +0.879
hold, worst corner, sign-off (ns, with 40 ps)  -0.071 at ff (renamed)  +0.066 at ff
port-register spread from the mean at ss (ns)  0.570 (renamed)         0.404
worst clock pin slew (ps)                      150 (renamed)           95
pins over 1.2 ns at ss (A)                     207                     11
antenna nets (A)                               2                       0
static IR drop (%)                             not run                 2.10
power (mW)                                     not run                 175.1
checks that could not run on the net names     10                      0
B: cells changed (of 1,500)                    165                     110
B: pins over 0.8 ns at ss                      207                     39
B: hold, worst corner (ns, with 60 ps)         not shown               +0.045
=============================================  ======================  ============

Not checked
-----------

The record check compares with runs/signoff.csv of full-7, so it fails on
every changed figure. The run is not one clean ``make signoff``: its
repair stage was cut short and carried on by hand, and its global route
started the detailed route with ``ALLOW_OVERFLOW=1``.
