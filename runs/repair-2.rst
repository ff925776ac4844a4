repair-2: the repair stage with a parasitics source for changed nets
=====================================================================

Inputs: full-5's detailed-routed database and its extraction at ss and ff
(the same as full-4's), with the repair script of commit 50551c8, which
still routed the slow clock nets at double width (taken out in commit
8917791). Repair at 4 threads, the route at 5. The run was a trial outside
``make`` (``build/r2``), for the stage that full-5 ran with wire-load models
on the changed nets.

The resizer now has placement as its parasitics source after the SPEF is
read, so the nets that it changes are estimated from their Steiner trees
while the others keep their extracted values. The long-net repeaters
came out as ``buf_12`` instead of ``buf_1``, and the repair ended well
ahead of full-5's on its own figures::

    repair: before ss_100C_1v60 setup WNS -2.696 ns TNS -354.521 ns, hold WNS 0.072 ns TNS 0.000 ns
    repair: before 861 slew and 6 capacitance violations
    repair: 1426 antenna diodes placed
    [INFO RSZ-0039] Resized 1899 instances.
    [INFO RSZ-0038] Inserted 191 buffers in 698 nets.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 38 hold buffers.
    max displacement          212.8 u
    repair: after ss_100C_1v60 setup WNS -0.244 ns TNS -0.268 ns, hold WNS 0.217 ns TNS 0.000 ns
    repair: after ff_n40C_1v95 setup WNS 4.431 ns TNS 0.000 ns, hold WNS 0.051 ns TNS 0.000 ns
    repair: after 53 slew and 0 capacitance violations

==========================  ==============  ==============
repair on full-4/5's route  full-5          repair-2
==========================  ==============  ==============
changed nets timed on       wire-load       placement
setup WNS at ss (estimate)  -0.578 ns       -0.244 ns
pins over 1.2 ns (est.)     158             53
new global route overflow   1,004           789
==========================  ==============  ==============

The route session's new global route overflowed by 789 tracks, and the
detailed route went down as full-5's did::

    route: wires of 56775 data nets destroyed
    route: global route overflow 789
    [INFO DRT-0199]   Number of violations = 30954.
    [INFO DRT-0199]   Number of violations = 12020.
    [INFO DRT-0199]   Number of violations = 8841.
    [INFO DRT-0199]   Number of violations = 1204.
    [INFO DRT-0199]   Number of violations = 133.
    [INFO DRT-0199]   Number of violations = 24.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:23:28, elapsed time = 00:57:41
    [INFO ANT-0002] Found 379 net violations.

0 violations in 13 passes. After fill, ``signoff run --only
slack,electrical,clocks,antenna,routing`` on a copy of A's configuration
that points at this database (no sign-off, and the other checks were not
run)::

    FAIL  slack        fail setup/func/ss_100C_1v60: -3.1775 ns (at least 0),
                       u_input.u_cur_framing.count[10]$_DFFE_PN1P_/Q to u_correlator.window[7][0]$_DFFE_PP_/D;
                       262 of 12853 endpoints miss, by 261.6 ns in all
    FAIL  electrical   fail slew/func/ss_100C_1v60: 377 pins over; worst _56340_/A 6.376 ns (at most 1.2)
                       fail capacitance/func/ss_100C_1v60: 6 pins over; worst place9108/X 527.4 fF (at most 353.4)
    FAIL  antenna      fail nets: 379 nets break an antenna rule
    FAIL  clocks       fail port_skew/func/ss_100C_1v60/clk_pix: 0.63023 ns (at most 0.5), 38 of 104 port registers over
    FAIL  routing      fail opens: 12 of 58424 signal nets open: clknet_5_28_0_clk_pix_regs
                       (antenna_diode_762/DIODE on li1 ... does not reach clkload21/A) ...
    figures: setup_slack_ns=-3.1775 hold_slack_ns=0.015283

==========================  ==============  ==============  ==============
sign-off figure at ss       full-4          full-5          repair-2
==========================  ==============  ==============  ==============
setup WNS                   -2.696 ns       -6.930 ns       -3.178 ns
setup endpoints missing     312             324             262
pins over 1.2 ns            1,005           523             377
antenna nets                1,205           357             379
worst hold (A's corners)    -0.013 ns       -0.141 ns       +0.015 ns
==========================  ==============  ==============  ==============

Hold now meets at every corner, and the repeaters are sized, but setup
is 2.9 ns worse than the repair's own estimate. The repair timed the
changed nets on their placement trees, while the new global route, 789
tracks over, sends nets round the crowded middle band. A second round on
this database's extraction (``REPAIR_ROUNDS=2``) is the next step.

The worst slew pin, ``_56340_/A`` (6.4 ns), was the worst in full-4 too:
its net runs 1,067 um along the south edge from an ``o21a_1`` at
x = 3,925 um to an ``inv_1`` at x = 2,858 um, and neither repair buffered
it. Why repair_design leaves it is not known yet.

The 12 open nets are clock nets that got an antenna diode. The route
session keeps the clock nets' wires, and those wires never reached the
new pin, whereas full-5's incremental global route had rerouted the
changed nets. The repair now destroys the wires of every clock net that
gained a cell or whose cells moved, so that the route session routes it
in full. Port skew is from the double-width clock nets, still in this
script.

Legalization moved a cell by 212.8 um (full-5: 110.7 um), in the crowded
middle band at x = 1,400 to 2,100 um, where the changed cells find no free
sites nearby. That is the next cause to look at, together with the macro
corner west of ``u_mem.u_cur0.u_lo``.
