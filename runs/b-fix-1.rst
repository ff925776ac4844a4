b-fix-1: the fix stage's split on revision B's own route, a trial
=================================================================

Inputs: run full-9's routed B database before fill (``eco_routed.odb``),
extracted at ss and split by ``flow/octa/fix.tcl`` of commit 45349cf with
its limit set to B's 0.8 ns, run by hand in a scratch folder with
``OCTA_REVISION=B`` at 8 threads; then the same incremental route and
extraction at every corner as A's fix stage. Nothing of it is in the flow
yet, and it was not signed off.

What the tools said
-------------------

::

    repair:extracted ss_100C_1v60 setup WNS 0.686 TNS 0.000, hold WNS 0.174 TNS 0.000 (ns)
    repair:extracted 4 slew and 0 capacitance violations
    fix: _23855_ split at (3764.1, 134.6) um, 1 loads
    fix: u_peak.sums_at_select[25] split at (902.4, 975.3) um, 1 loads
    fix: 2 cells added, wires of 4 nets destroyed
    route: 0 violations after detailed route
    route: 0 diodes in this session, 0 antenna nets left
    fix:extracted ss_100C_1v60 setup WNS 0.686 TNS 0.000, hold WNS 0.174 TNS 0.000 (ns)
    fix:extracted 0 slew and 0 capacitance violations
    fix:extracted ff_n40C_1v95 setup WNS 4.253 TNS 0.000, hold WNS 0.035 TNS 0.000 (ns)

======================================  ===============  ===============
figure (flow's extraction of B)         full-9           b-fix-1
======================================  ===============  ===============
pins over 0.8 ns at ss                  4                0
setup at ss (WNS, ns)                   +0.686           +0.686
hold at ss / ff (WNS, ns, with 60 ps)   +0.174 / +0.035  +0.174 / +0.035
cells added or resized by B (of 1,500)  166              168
nets routed again                                        4
======================================  ===============  ===============

The flow's extraction of full-9's B counts the same 4 pins, setup and hold
at ss as sign-off. A split of the two nets and a route of four clears them
at every corner without touching setup or hold. B's ECO stage should end
with this check on its own extraction, as A's fix stage does; B's
sign-off on the result has not run.
