fix-1: the last transition misses, split at the middle of their span
=====================================================================

Inputs: ``flow/octa/fix.tcl`` and ``flow/octa/fix.sh`` of commit 66c7973,
run by hand (``BUILD_DIR`` of a scratch folder, 4 threads) on a copy of
run full-8's repair database, which is its second round's (``repair_2.odb``).

Cause
-----

After two repair rounds, full-8 kept 11 pins on 5 nets over 1.2 ns at ss,
and sign-off counted the same 11. Four of the nets are ``buf_12``
repeaters that repair_design put on the current macros' write data, each
driving one ``din0_q`` flop of ``u_mem.u_cur1.u_hi`` (or a gate beside it)
about 615 um away, at y = 762 to 770 um, just under the north macro row.
Their wires run along the row's pin edge, where the port-0 pins and their
vertical escapes crowd met2 and met3, and the router took met1 and met2
there. ``net9136`` has 1,204 um of met1 and 921 um of met2, four times its
span, and 0.43 pF. The fifth is an ``o21ai_4`` with two loads 171 um away.

The repair rounds cannot see the detour. repair_design times the nets it
changes on placement estimates, and on those a 615 um net from a
``buf_12`` meets the limit easily, so every round left them alone, and each
antenna round rerouted some of them the same way.

Fix
---

A scripted stage after the repair rounds takes each data net that the
slow corner's extraction still shows over the limit, inserts a ``buf_8``
halfway between its driver and the centroid of its loads, and routes the
changed nets again with the same incremental route and antenna rounds as
the repair stage. Each half then has half the span. The stage leaves the
database as it is when no net is over.

What the tools said::

    fix:start 11 slew and 0 capacitance violations
    fix: net9136 split at (3682.8, 770.5) um, 2 loads
    fix: _04861_ split at (1308.5, 832.6) um, 2 loads
    fix: 5 cells added, wires of 10 nets destroyed
    route: 0 violations after detailed route
    route: 0 diodes in this session, 0 antenna nets left
    fix:extracted ss_100C_1v60 setup WNS 0.864 TNS 0.000, hold WNS 0.236 TNS 0.000 (ns)
    fix:extracted 0 slew and 0 capacitance violations
    fix:extracted ff_n40C_1v95 setup WNS 4.149 TNS 0.000, hold WNS 0.022 TNS 0.000 (ns)

==========================================  ========================  ========================
figure (flow's extraction)                  before                    after
==========================================  ========================  ========================
pins over 1.2 ns at ss                      11                        0
setup at ss (WNS, ns)                       +0.879                    +0.864
hold at ss / tt / ff (WNS, ns, with 40 ps)  +0.219 / +0.057 / +0.014  +0.236 / +0.068 / +0.022
data nets at 0.8 to 1.2 ns at ss            14                        14
cells added                                                           5
nets routed again                                                     10
detailed-route violations, antenna nets     0, 0                      0, 0
==========================================  ========================  ========================

Not checked
-----------

The stage ran on full-8's database by hand and not through sign-off; its
first run in the flow is full-9. The cause of the detour (met1 and met2
along the macros' pin edge) is not removed, and the 14 data nets between
0.8 and 1.2 ns are left for revision B's ECO.
