eco-1: repair on the routed block with incremental routing of the changed nets
==============================================================================

Inputs: a copy of run rc-1's detailed-routed database and its extracted
parasitics at the three corners, the repair stage of commit 6a64cc6
(``flow/octa/repair.tcl``, ``flow/lib/eco_route.tcl``), 4 threads. rc-1's
tree is the old one, which the repair does not touch.

What the tools said
-------------------

::

    repair:start ss_100C_1v60 setup WNS -0.804 TNS -3.488, hold WNS 0.227 TNS 0.000 (ns)
    repair:start ff_n40C_1v95 setup WNS 4.098 TNS 0.000, hold WNS 0.034 TNS 0.000 (ns)
    repair:start nets at 0.8 to 1.2 ns at ss_100C_1v60: 229 data, 9 clock (worst clock net over 0.8 ns: 1.709 ns)
    repair: 276 cells added or resized, wires of 675 nets destroyed
    repair:placed ss_100C_1v60 setup WNS 0.028 TNS 0.000, hold WNS 0.227 TNS 0.000 (ns)
    repair:placed nets at 0.8 to 1.2 ns at ss_100C_1v60: 44 data, 9 clock (worst clock net over 0.8 ns: 1.709 ns)
    route: 677 nets to route
    route: DRT-1231 on u_correlator.u_slide_reader.u_compander.larger_q\[9\]$_DFF_PN0_, wires of 32 nets around it destroyed
    route: 709 nets to route
    route: 12 violations after detailed route
    route: antenna round 1, 1063 nets over the ratio
    [ERROR ODB-0373] ... delaynet_3_clk_pix

Diagnosis and fix
-----------------

The repair session starts an incremental global route before any edit and
destroys only the wires of nets that gained or lost a pin or reach a
changed cell: 709 nets were routed again, against 57,000 to 60,000 in the
old route session, which had built a new global route of every data net.
The detailed route of those nets took about 37 minutes in its second
session (the first stopped on a pin without access point, as the old flow
also did). The 12 violations left are shorts at x = 3,830 to 3,840 um,
y = 180 to 240 um, the south congestion spot of rc-1's own route.

The first antenna round stopped when a diode was joined to a clock net
that the repair holds as do-not-touch. Commit f23ea4b lifts the hold for
that connection only; it has not been run on this database.

Not checked
-----------

No extraction of the repaired database was made, so the +0.028 ns is an
estimate on placement parasitics for the changed nets. The antenna rounds
did not complete.
