ant-1: antenna repair at the global route, a trial
===================================================

Inputs: a copy of run full-9's global-route database (commit 5b0ebd7, no
overflow), the flow scripts of commit c07cbd1, and a scratch session at 6
threads beside full-9: the global route again (15 congestion iterations),
``repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30``,
then one detailed route as in the route stage. Nothing of it is in the
flow.

Why
---

The detailed route leaves 648 (full-9) to 718 (full-8) nets over an
antenna ratio, and the repair stage's antenna rounds then place a diode on
each and route every one of those nets again, which costs 25 minutes for
the first round and is where the repair rounds' new transition misses come
from. Until run grt-3 the global route overflowed, and repair_antennas'
own incremental route stopped on GRT-0232; with no overflow it runs.

What the tools said
-------------------

::

    [INFO GRT-0012] Found 1113 antenna violations.
    [INFO GRT-0302] Inserted 506 jumpers for 438 nets.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [INFO GRT-0015] Inserted 3696 diodes.
    [INFO GRT-0012] Found 93 antenna violations.
    ant1: 4006 cells added by repair_antennas in 247 s
    ant1:grt ss_100C_1v60 setup WNS -0.107 TNS -0.133, hold WNS 0.320 TNS 0.000 (ns)
    ant1:grt 39 slew and 0 capacitance violations
    ant1: 0 violations after detailed route, 3077 s
    ant1: 83 antenna nets after detailed route

====================================================  ==============  ================
figure                                                full-9 (flow)   ant-1
====================================================  ==============  ================
cells added for antennas before the detailed route    0               4,006
setup at ss on the global route (WNS, ns)             +0.049          -0.107
pins over 1.2 ns at ss on the global route            0               39
detailed-route violations                             0               0
antenna nets after the detailed route                 648             83
====================================================  ==============  ================

Result
------

Repair at the global route leaves an eighth of the antenna nets for the
rounds after the detailed route, but it places about four times as many
diodes as those rounds do (3,696 against 870 in full-9), costs 0.16 ns of
setup and 39 transition misses on the estimate, because it runs after the
stage's last timing repair. To go into the flow it needs a repair of
transitions and setup after it, and a smaller ratio margin. It was not
taken further, and nothing after the detailed route was run.
