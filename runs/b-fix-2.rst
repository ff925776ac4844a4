b-fix-2: B's fix step as the flow runs it, with B's sign-off
============================================================

Inputs: run full-9's routed B database before fill (``eco_routed.odb``,
copied to a scratch folder) and A's run-time macro views of full-9, then
``flow/octa/fix.sh 8 eco_routed 0.8`` and ``flow/octa_b/finish.tcl`` of
commit 8f61d9c with ``OCTA_REVISION=B``, the commands that ``make eco_b``
now runs after B's route. B's GDS was streamed with
``flow/lib/stream_gds.py`` and B's sign-off (``signoff run
signoff/octa_b.toml -j 6``, commit 49d63f2, without ``--record``) read
it with full-9's A as the frozen start. This is a trial on full-9's
databases, not a clean run; run full-10 runs the same step in the flow.

What the tools said
-------------------

::

    eco_routed:extracted ss_100C_1v60 setup WNS 0.686 TNS 0.000, hold WNS 0.174 TNS 0.000 (ns)
    eco_routed:extracted 4 slew and 0 capacitance violations
    fix: _23855_ split at (3764.1, 134.6) um, 1 loads
    fix: u_peak.sums_at_select[25] split at (902.4, 975.3) um, 1 loads
    fix: 2 cells added, wires of 4 nets destroyed
    route: 4 nets to route
    route: 0 violations after detailed route
    route: 0 diodes in this session, 0 antenna nets left
    fix:extracted ss_100C_1v60 setup WNS 0.686 TNS 0.000, hold WNS 0.174 TNS 0.000 (ns)
    fix:extracted 0 slew and 0 capacitance violations
    fix:extracted ff_n40C_1v95 setup WNS 4.253 TNS 0.000, hold WNS 0.035 TNS 0.000 (ns)

B's sign-off::

    PASS  frozen       8 of 8 items passed, 625 s
    PASS  antenna      1 of 1 items passed, 695 s
    PASS  electrical   19 of 19 items passed, 808 s
    PASS  slack        42 of 42 items passed, 810 s
    OPEN  mutants      1 of 2 items passed, 1481 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  lvs          10 of 10 items passed, 2240 s
    PASS  drc          3 of 3 items passed, 3753 s
    figures: ... setup_slack_ns=0.68647 hold_slack_ns=0.034984 eco_changes=168
    SIGNOFF OPEN octa_b (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

===================================  ===================  ==========================
figure (B)                           full-9               b-fix-2
===================================  ===================  ==========================
pins over 0.8 ns at ss, sign-off     4 (worst 0.877 ns)   0
setup at ss (WNS, ns)                +0.686               +0.686
hold, worst corner (ns, with 60 ps)  +0.035 at ff         +0.035 at ff
cells added or resized (of 1,500)    166                  168 (sign-off's count)
nets routed again by the step                             4
sign-off verdict                     FAIL                 OPEN (mutants only)
===================================  ===================  ==========================

Diagnosis: the 4 pins were two nets that B's ECO had timed on placement
estimates; the extraction of B's own route shows them, and one buffer at
the middle of each clears them without a change to setup or hold. With
the step in B's stage, B's only open item is the mutant bar shared with
A.

Not checked: this trial's A is full-9's, so the figures stand for full-9's
databases; the flow's own run of the step is full-10.
