full-2: the new outline through routing, and sign-off of A
==========================================================

Inputs: the placement of run place-5 (commit 3e3edba, synthesis of commit
083ebc5), taken by ``make`` through ``scan``, ``cts``, ``grt``, ``route``,
``final`` and ``gds`` with the scripts of commit 16c7dfc. Stages at 8
threads. The detailed route ran with ``DROUTE_END_ITER=5`` and
``ALLOW_OVERFLOW=1``: a first route with 64 passes had settled at about
1,300 violations after 8 passes, and the rest would have taken over two
hours. ``ALLOW_OVERFLOW`` here only skips the diode round after detailed
routing, because the global route's repairs had already run.

What the tools said
-------------------

::

    scan: chain lengths 865 865 865 864 865 865 864 128
    cts: clk_pix trunk of 5 buffers over 1875 um
    cts: 38 groups of registers far from their leaf driver given a buffer
    cts repaired: worst register clock-pin slew at tt_025C_1v80 0.103 ns
    cts repaired: ss_100C_1v60 setup WNS 0.260 ns, hold WNS 0.283 ns
    grt: total overflow 372 (left to the detailed router up to 500)
    grt: total wirelength 4995379 um, 20.58% of the derated tracks
    grt: ss_100C_1v60 setup WNS 0.032 ns, hold WNS 0.291 ns
    grt: ff_n40C_1v95 hold WNS 0.061 ns
    route: 1410 violations after detailed route (2,908 s)
    Viol/Layer        met1   met2   met3   met4
    Metal Spacing       41      1    175    569
    NS Metal             0      0      0    447
    Short               26     22     48     81
    [INFO ANT-0002] Found 985 net violations.

=====================================  ===========  ===========
figure                                 full-1       full-2
=====================================  ===========  ===========
die (um)                               4,644 x 835  6,102 x 1,226
global-route overflow                  205,855      372
global-route wire length (m)           5.26         5.00
router violations                      699,985      1,410
setup WNS after global-route repair    -1.296       +0.032
=====================================  ===========  ===========

Diagnosis
---------

Of the 1,410 violations, about 1,250 sit on the long edges of the macros,
where their data pins are. The picture ``violations.png`` (each violation
drawn as one point by ``flow/octa/congestion_map.py`` from the router's DRC
report) shows them as ten pairs of lines along the macro sides. The
macro's data and most address pins are 0.38 x 1.06 um stubs on met4, drawn
upright on its lower and upper edges, and port 0's clock, select and
upper address pins are stubs on met3 on its left edge. Both suit the kit's track directions (met4 vertical, met3
horizontal) only in the native orientation. Rotated by 90 degrees, every
met4 pin lies across the met4 tracks and every met3 pin across the met3
tracks, so the router must reach each pin with a wrong-way stub or a via
inside the macro's obstruction, which breaks spacing (569 met4, 175 met3)
and minimum-step rules (447 NS Metal on met4). The passes after the fifth
removed only a few of them (1,302 and 1,286 after passes 7 and 8 of the
first route).

The rotation was chosen so that the ten macros stand in one row along the
strip. The fix is a floorplan with the macros in their native orientation
(or flipped about an axis, which keeps the track directions), which the
next pass takes up. A trial of the router's via-in-pin option on met3 and
met4 was started and stopped unfinished, because it slowed the route of
this run.

Global route overflow (372 tracks) sits in the row of gcells along the
macros' north edges and beside the 12 um channels, and the detailed router
cleared it: none of the remaining violations lies there apart from a few
dozen near CUR0L.

Antenna: 985 nets break the ratio after detailed routing. The global
route's diode round is skipped while overflow is left, and this run skipped
the round after detailed routing too, so these are unrepaired.

Sign-off
--------

``signoff run signoff/octa.toml`` ran on full-2 with every check but DRC
(``--only``), which alone takes about an hour; the verdict is therefore
partial and was not recorded. Excerpts::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row octa:ir: remove the row
    FAIL  equiv        6 of 7 items passed
            fail pending/*: nothing fails under the pending row octa:equiv: remove the row
    OPEN  rtl          5 of 6 items passed
            fail registers: 14 of 6456 registers' next states differ from the RTL
    OPEN  slack        37 of 42 items passed
            fail setup/func/ss_100C_1v60: -2.9064 ns, u_mem.u_ref2.port0_read_q[4]$_DFF_PN0_/Q
                 to u_differential.reference[9]$_SDFF_PN0_/D; 189 of 12853 endpoints miss
            fail hold/func/tt_025C_1v80: -0.050917 ns, scan_in[0] to
                 u_mem.u_ref0.u_lo.g_read_port.dout1_q[12]$_DFF_P_/SCD; 4 endpoints miss
    OPEN  clocks       14 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk_pix: 0.99252 ns (at most 0.5)
    OPEN  electrical   9 of 19 items passed
            fail slew/func/ss_100C_1v60: 916 pins over; worst _75091_/B 6.144 ns
    OPEN  antenna      0 of 1 items passed
            fail nets: 985 nets break an antenna rule
    OPEN  routing      4 of 14 items passed
            fail shorts: 11 shorts
    OPEN  lvs          8 of 10 items passed
            fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 7 faults at the macro's edge
            fail shorts: 6 shorts: VPWR [place7702/VPB] with VGND [place7702/VNB] with net8031
                 [u_mem.u_ref1.port0_read_q[1]$_DFF_PN0_/D (2914.33, 387.60)], ...
    SIGNOFF FAIL octa (not signed off): 18 passed; failed: equiv, ir; open: mutants, rtl,
        routing, antenna, lvs, slack, clocks, electrical; not run: frozen, drc, rebuilt,
        levels, faults, record

The two failures are rows of the pending list that nothing failed under
any more; they are removed. Power on the workload is 176.1 mW.

Static IR drop is 2.60% on VPWR and 2.59% on VGND with the met5 straps fed
at both ends (46.8 mV worst of 1.8 V), so the widened straps meet
the 3% limit; full-1 read 6.73%. The equivalence check passes now that every
macro clock pin has a buffer of its own. The rtl check's 14 registers all
read one of the 8 registers that have no reset and a constant 1 at D, which
synthesis replaced by the constant. The 207 with a constant 0 pass, so the
check appears to start an unpartnered RTL register at 0 where the RTL holds
X; this stands as a tool item. The own checks on the final netlist pass:
scan shift through all 8 chains, the four-state reset check (4 of 4) and
the floorplan check.

The worst setup path and the worst transitions come from the same cause as
the routing violations' neighbours: a net between cells in two channels
(for example a 1.1 mm two-pin net from the REF1L|CUR0L channel to the
CUR0H|CUR1L channel at y 825 um) was estimated straight across the macros
at placement and at the global route's repair, and the detailed router
took it around them. Clock branch nets share the problem: on the extracted
wires the ``clk_pix`` trunk's last net reaches 1.89 ns of transition at ss.
The next floorplan should keep logic that talks across a macro out of the
channels, or give the placer the macros as routing obstacles.

B's ECO on this database (``make eco_b`` with A's extracted parasitics,
``DROUTE_END_ITER=3``) found 2,279 data nets and 11 clock nets over 0.8 ns
at ss and 10 hold misses at ff (-0.018 ns) with 60 ps. Its repair met hold
and left 668 data nets over 0.8 ns, after resizing 2,087 cells and adding
342 buffers, over the budget of 1,500. Its detailed route then stopped::

    [ERROR DRT-1231] Pin u_peak.centre\[3\]$_DFF_PN0_/RESET_B does not have access point

Not run: DRC, B's sign-off.
