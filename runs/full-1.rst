full-1: first pass of the whole flow, and sign-off of both levels
=================================================================

Inputs: RTL of commit c6759f5 and the placement of place-4, taken by ``make``
at commit 3180e40 through ``scan``, ``cts``, ``grt``, ``route``, ``final`` and
``gds`` with ``ALLOW_OVERFLOW=1`` and ``DROUTE_END_ITER=1``, because the
global route overflows. Stages at 8 threads, detailed routing at 12. The views
ran after the fix of commit 5f23248 (``write_timing_model`` takes no
``-corner`` here). ``signoff run`` of ``signoff/octa.toml`` and
``signoff/octa_b.toml`` ran side by side, as ``make signoff`` runs them, with
the configurations and pending list of commit 3180e40; B reads A's database.

What the tools said
-------------------

::

    scan: chain lengths 865 865 865 864 865 865 864 128
    cts repaired: ss_100C_1v60 setup WNS -0.004 ns, hold WNS 0.199 ns
    cts repaired: ff_n40C_1v95 hold WNS 0.100 ns
    grt: Total overflow 205855, total wirelength 5264148 um
    grt: ss_100C_1v60 setup WNS -1.296 ns TNS -64.267 ns
    route: 699985 violations after detailed route (6,359 s)

    octa   slack   setup/func/ss_100C_1v60: -4.4868 ns, 648 of 12853 endpoints miss
    octa   slack   hold/func/tt_025C_1v80: -0.33113 ns on a scan data input, 149 endpoints
    octa   clocks  slew/func/tt_025C_1v80: 1224.3 ps (at most 150), 39 of 6181 pins over
    octa   clocks  port_skew/func/ss_100C_1v60/clk_pix: 0.72486 ns (at most 0.5)
    octa   electrical slew/func/ss_100C_1v60: 4640 pins over; worst clkbuf_0_clk_pix/A 5.541 ns
    octa   antenna 814 nets break an antenna rule
    octa   routing rules: Metal_Spacing/met3 9987, Cut_Short/via3 5056, ...
    octa   lvs     1496 shorts; 184500 faults at the macros' edges
    octa   ir      drop/VPWR: 6.7278 %, drop/VGND: 6.653 % (at most 3)
    octa   equiv   3 of 590 macro inputs differ (clk1 of three current macros)
    octa   rtl     135 of 6449 registers' next states differ from the RTL
    octa   gatesim 24 of 24 runs pass on the final netlist

    octa_b electrical slew/func/ss_100C_1v60: 27486 pins over (at most 0.8)
    octa_b slack   hold/func/ff_n40C_1v95: -0.22523 ns, 193 of 12847 endpoints miss
    octa_b slack   hold/func/ss_100C_1v60: -0.26243 ns, 62 endpoints; tt: 169 endpoints

Own checks on the final netlist of this pass: ``scripts/scan_shift.sh``
8 of 8 chains shift; ``scripts/reset_xcheck.sh`` 4 of 4 pass.

Diagnosis
---------

Every check of the layout reads a detailed route that did not converge: the
global route lacks about an eighth of the horizontal capacity (place-4), so
the router left 699,985 violations, and the shorts, the LVS faults, the
antenna count and the slack at ss (nets detour around the overflow) follow
from that. The run shows each class of violation once, as intended, but none
of those figures says much about a routable layout.

Three findings stand apart from the congestion. The clock tree script built
no trunk for ``clk_pix`` because the port drives two roots, and it hung 39
channel flops on long branch nets; cts-2 fixes both (76 ps of clock-pin slew
at tt). The deselected port-1 clock pins of three current macros sat on a
gated leaf, which the equivalence check sees; cts-2 fixes that too. Static IR
drop is 6.7% with the chip top feeding each met5 strap only at its two ends,
so the straps must be wider or fed along their length.

For revision B, on A's database before any ECO: 27,486 pins are over 0.8 ns
at ss and hold at 60 ps misses on 193 endpoints at ff (worst -0.225 ns, most
on scan data inputs). On full-1's global-routed database the ECO script needed
1,716 changes (536 added, 1,180 resized) against the budget of 1,500, and
transition repair alone took 1.7 changes per net over 0.8 ns, so A must leave
well under 900 such nets.

The equivalence check against the RTL (``rtl``) reports 135 registers whose
next states differ, with registers left unpartnered on both sides, while the
bench passes on the same netlist and ``equiv`` proves its registers against
the synthesized netlist. That is not explained yet and stands in the pending
list.

The first sign-off runs of both levels completed (about 63 minutes each,
most of it DRC): 196,339 DRC violations (m1.2 spacing 121,746, m1.7 20,710,
m2.2 19,196, m3.2 18,941 and more), 42,339 violations in sign-off's own router
check, 174.4 mW at the typical corner (94.7 mW of it in the macros), 4.29 m of
wire and 10.2 ns of clock latency with 2.1 ns of skew over the whole tree.
Both verdicts were SIGNOFF FAIL: besides the open items, the pending list of
commit 3180e40 still named checks that now pass (gatesim, structure, grid and
others), its ``octa_b:*`` row matches no check, and ``runs/signoff.csv`` had
no row. The pending list was rewritten by check, and both levels were run
again with ``--record`` (commit f83c0b6). Both ended in SIGNOFF OPEN, with 18
checks passed and mutants, equiv, rtl, routing, antenna, ir, drc, lvs, slack,
clocks and electrical open; ``runs/signoff.csv`` holds their figures.

Not checked
-----------

Nothing in this pass is a release candidate, and no figure of its layout
checks says how a routable layout of this block would fare.
