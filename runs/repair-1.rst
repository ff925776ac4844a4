repair-1: repair on full-4's routed block, and routing a changed database
=========================================================================

Inputs: full-4's detailed-routed database (``route.odb``) and its extraction
at ss and ff, with the repair script of commit 5a15f70 before two of its
steps were added (double width on slow clock nets, and the delay cell for
port skew was then a ``clkbuf_2``). Repair at 4 threads, detailed routes
at 5 to 7. B's ECO (run b-eco-2 below) started from full-4's final
database. Neither run was kept as a flow database. Both were trials for
the stages that ``make`` now runs, and run full-5 repeats them from a
clean checkout.

Repair on extracted parasitics
------------------------------

The last repair before this run saw global-route parasitics, on which setup
nearly met (-0.017 ns). Sign-off of the routed block read -2.696 ns and
1,005 pins over 1.2 ns, mostly long nets behind small buffers. Read with
the routed block's own SPEF, the repair session saw the same figures as
sign-off and repaired from there::

    repair: before ss_100C_1v60 setup WNS -2.696 ns TNS -354.521 ns, hold WNS 0.072 ns TNS 0.000 ns
    repair: before ff_n40C_1v95 setup WNS 4.431 ns TNS 0.000 ns, hold WNS -0.011 ns TNS -0.023 ns
    repair: before 861 slew and 6 capacitance violations
    repair: 1426 antenna diodes placed
    [INFO RSZ-0039] Resized 2196 instances.
    [INFO RSZ-0038] Inserted 218 buffers in 867 nets.
    [INFO RSZ-0051] Resized 299 instances: 299 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0049] Cloned 39 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 24 hold buffers.
    max displacement          110.7 u
    repair: after ss_100C_1v60 setup WNS -0.578 ns TNS -4.045 ns, hold WNS 0.217 ns TNS 0.000 ns
    repair: after ff_n40C_1v95 setup WNS 4.431 ns TNS 0.000 ns, hold WNS 0.051 ns TNS 0.000 ns
    repair: after 158 slew and 1 capacitance violations

The figures after repair are estimates for the changed nets. The diodes
come from check_antennas on the routed wires, one at every gate pin over a
ratio, because repair_antennas' own round stops on GRT-0232 on this
floorplan (full-4).

Routing only the changed nets
-----------------------------

The first version destroyed the wires of every changed net and of the
cells touching a changed cell (17,455 nets) and routed them around the
wires that were left. The router did not converge::

    [INFO DRT-0199]   Number of violations = 37339.
    [INFO DRT-0199]   Number of violations = 11630.
    [INFO DRT-0199]   Number of violations = 9406.
    [INFO DRT-0199]   Number of violations = 3263.
    [INFO DRT-0199]   Number of violations = 2471.
    [INFO DRT-0199]   Number of violations = 2329.

At the fifth pass, 1,421 of the 2,329 violations were shorts or spacing
against a macro, and 164 nets carried nearly all of them, in the middle
band at x = 1,400 to 2,100 um between ``u_mem.u_ref0.u_hi`` and
``u_mem.u_cur0.u_lo``. That is the west hot spot of full-4's global route
(189 of its 410 overflowing tracks). The run was stopped.

B's ECO in sessions of its own (b-eco-2)
----------------------------------------

The ECO's detailed route had settled at about 17,300 shorts (full-4's
record). Its retry after DRT-1231 ran a second detailed_route in the
session that had failed. With each attempt in a new session, and the
neighbours of every changed cell freed before the first, the same repair
routed without DRT-1231 and went much lower::

    [INFO DRT-0199]   Number of violations = 36575.
    [INFO DRT-0199]   Number of violations = 9436.
    [INFO DRT-0199]   Number of violations = 7502.
    [INFO DRT-0199]   Number of violations = 2650.
    [INFO DRT-0199]   Number of violations = 1950.
    [INFO DRT-0199]   Number of violations = 1844.
    [INFO DRT-0199]   Number of violations = 1717.
    [INFO DRT-0199]   Number of violations = 1654.
    [INFO DRT-0199]   Number of violations = 1577.

It settled the same way as the repair above, in the same band, with 1,048
of its 1,840 violations at the fifth pass against the same two macros and
the same nets (``net8475``, ``net10712``). It was stopped.

Fix
---

The detailed route of a changed database (``flow/lib/eco_route.sh``) now
runs one attempt a session, and writes the database back and starts a new
session after DRT-1231. Each session destroys the wires of every data net,
keeps the clock nets' wires, and routes the data nets from a new global
route, as the route stage does for the whole block. On the repaired
database that global route overflowed by 1,050 tracks (full-4: 410), 475
of them in the same west hot spot, where the repair's diodes and larger
cells went. Its first passes ran close to full-4's::

    route: wires of 40028 data nets destroyed
    route: global route overflow 1050
    [INFO DRT-0199]   Number of violations = 29751.
    [INFO DRT-0199]   Number of violations = 11689.

The trial was stopped after the second pass so that run full-5, which runs
the same stage, had the cores.

Not checked here: timing and transitions on the routed result. Those are
full-5's.
