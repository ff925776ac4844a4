full-7: the new RTL, placement, tree and route flow together, through both sign-offs
===================================================================================

Inputs: the RTL, flow, bench and sign-off configuration of commit 21bb2a7
(the RTL changes of run rtl-1, placement regions and keep-outs of run
place-15, the tree of run cts-3, the route flow of runs grt-2 and eco-1),
in a worktree with an empty build folder, ``THREADS=8`` (placement at its
pinned 4). It was not one ``make signoff`` on a clean clone: ``make grt``,
then ``make route ALLOW_OVERFLOW=1`` because the global route overflowed
by 118 tracks, then ``make -j2 signoff ALLOW_OVERFLOW=1`` with the global
and detailed route databases held as built (``-o``). Those two databases
were built before commit f23ea4b changed ``flow/lib/eco.tcl``, which
their stage keys include; the change is in the antenna-diode procedure,
which only the repair stage calls.

What the tools said
-------------------

::

    place: 382 s
    cts: u_differential.u_clock_gate.u_gate cloned into 181 gates
    cts: clk_pix tree: 2396 free-running sinks, 623 leaves, fanouts 2 2 2 4 under the root, 4 trunk buffers, root at (3197, 431)
    cts repaired: ss_100C_1v60 setup WNS 0.221 ns TNS 0.000 ns, hold WNS 0.283 ns TNS 0.000 ns
    grt: overflow 120 after the first global route
    grt:start ss_100C_1v60 setup WNS -1.432 TNS -12.829, hold WNS -0.884 TNS -2.168 (ns)
    grt:end ss_100C_1v60 setup WNS -0.417 TNS -1.841, hold WNS 0.117 TNS 0.000 (ns)
    grt:end nets at 0.8 to 1.2 ns at ss_100C_1v60: 71 data, 1 clock (worst clock net over 0.8 ns: 0.992 ns)
    grt: overflow 118 after repair
    route: 0 violations after detailed route
    route:extracted ss_100C_1v60 setup WNS 0.400 TNS 0.000, hold WNS 0.143 TNS 0.000 (ns)
    repair: 166 cells added or resized, wires of 553 nets destroyed
    route: 553 nets to route
    route: 0 violations after detailed route
    route: antenna round 1, 718 nets over the ratio
    route: antenna round 1, 847 diodes, wires of 718 nets destroyed
    route: antenna round 6, 3 nets over the ratio
    route: 897 diodes in this session, 2 antenna nets left
    repair_1:extracted ss_100C_1v60 setup WNS 0.669 TNS 0.000, hold WNS 0.217 TNS 0.000 (ns)
    repair_1:extracted ff_n40C_1v95 setup WNS 3.874 TNS 0.000, hold WNS 0.030 TNS 0.000 (ns)
    eco: 157 cells added or resized (bar 1,500), 0 flops added, hold buffers 0.00% of cell area (bar 8%)
    PASS cells added or resized: 165 (56 added, 109 resized), at most 1500

A's sign-off::

    FAIL  parasitics   0 of 3 items passed
            fail ss_100C_1v60: 809 of 60223 loaded nets have no or partial parasitics (unrouted or open?): clk_pix_delay_939, ...
    ERROR equiv        0 of 1 items passed
            error run: yosys exited with 1: .../final.v:210165: ERROR: Cannot add cell `\clk_pix_delay_1' because a signal with the same name was already created
    OPEN  antenna      0 of 1 items passed
            fail nets: 2 nets break an antenna rule: u_mem.u_cur0.lo_rdata0[15] on met1 ..., net8555 on met1 ...
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed

B's sign-off::

    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row octa_b:antenna: remove the row
    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 207 pins over; worst u_mem.u_cur1.u_hi.din0_q[8]$_DFF_P_/D 1.77 ns (at most 0.8)
    ERROR frozen       0 of 1 items passed
            error run: yosys exited with 1: .../frozen/start.v:779932: ERROR: Cannot add cell `\clk_pix_delay_1' ...

Diagnosis
---------

The flow now behaves as planned up to the last stage: the placement took
6 minutes, the detailed route ran once with no violation, the repair after
it changed 166 cells and routed 553 nets again (none of the 57,000 to
60,000 of earlier runs), and six antenna rounds took the router's count
from 718 nets to 2. The global route still overflowed by 118 tracks, all
in the gcells along the reference macros' upper edges at their port-1
pins (capacity 0 or 1), which the detailed router routed clean.

One fault spoils most of the sign-off. The tree script gave each clock
buffer's output net the buffer's own name. SPEF writes a net's inner nodes
as NET:N, and the timer reads such a node as pin N of the instance of that
name and drops it (STA-1652, 1,000 warnings per extraction), so about 800
clock nets were timed with little of their wire. The flow's own extraction
and sign-off's both did so, and sign-off's netlist reader refused the
netlist outright, so equivalence, the RTL match, structure, crossings,
gate-level simulation, power and IR drop did not run. The tree script now
names each net apart from its buffer (commit cf3d2ac). Its tree stage on
full-7's scan database builds the same tree (the same log figures), with
no net sharing an instance's name against 2,156 before, and Yosys reads
its netlist, where the old tree stage's stops on ``clk_pix_delay_1``.

To see the real figures, the final database was extracted again at each
corner with the clock nets renamed (a session outside the flow, nothing
written back). With the whole clock wire:

============================================  ========================  ========================
figure                                        flow and sign-off         clock nets renamed
============================================  ========================  ========================
setup at ss (WNS, ns)                         +0.669 (flow)             +0.939
hold at ss / tt / ff (WNS, ns)                +0.217 / +0.087 / +0.030  -0.009 / -0.061 / -0.071
clk_pix insertion at ss (min/mean/max, ns)    3.75 / 4.15 / 4.45        7.30 / 7.72 / 8.35
register arrival spread at ss (ns)            0.696                     1.049
port-register spread at ss (ns)               0.636                     0.913
largest port register from the mean (ns)      0.497                     0.570
worst clock-net slew at ss (ns)               0.151                     0.599
non-common delay, 100 worst setup paths (ns)  4.23                      6.82
============================================  ========================  ========================

The flow's timing is its extraction after the repair stage, and its clock
figures are the clock report on the detailed route's own extraction. The
hold figures include the SDC's 40 ps.

Setup is met with margin. Hold misses by up to 71 ps at ff, and the
register arrivals spread 1.05 ns, so the balance set on placement
estimates does not survive routing (design review, CK-2). The worst setup
path runs from the reference framing counter at the west end to an address
register of REF2H at the east end, and its launch and capture clocks part
at the root (9.2 ns non-common).

Before and after
----------------

============================================  =================  ======================
figure                                        full-6             full-7
============================================  =================  ======================
placement stage (s)                           1,527              382
global-route overflow (first / after repair)  410 / 870          120 / 118
setup at ss after routing (WNS, ns)           -2.171 (sign-off)  +0.939 (renamed)
hold, worst corner (ns)                       +0.037 (sign-off)  -0.071 at ff (renamed)
nets routed again after the detailed route    57,000 to 60,000   553
antenna nets at sign-off                      393                2
detailed-route violations at sign-off         0                  0
LVS                                           clean              clean
pins over 1.2 ns at ss (sign-off)             389                207
data nets 0.8 to 1.2 ns at ss (flow)          not counted        38
B's ECO cells (of 1,500)                      1,069              165
============================================  =================  ======================

Not checked
-----------

Equivalence, the RTL match, crossings, gate-level simulation, power and
IR drop did not run on this layout, and sign-off's timing, clock and port
figures rest on the dropped clock nodes. Its slack and clock checks passed
on those figures, which the renamed extraction shows to be wrong for hold
and port skew. The 207 pins over 1.2 ns at ss come after the antenna
rounds (7 after the detailed route, 2 on the repair's estimate); their
cause has not been traced. 144 to 146 pins at tt and ff are the SRAMs'
address and mask pins against the view's 0.04 ns limit, now listed as
macro pins (commit fc8b965).
