full-5: both levels from a clean checkout
=========================================

A fresh clone in an empty build folder ran ``make route`` at commit c5ba572,
was brought to commit 5a15f70, and ran ``make -j2 signoff``. The two
commits differ only in stages after the detailed route (the repair stage,
B's ECO and the route of a changed database), so every stage up to
``route`` is the same script in both, and ``make`` rebuilt nothing of it.
This is therefore one complete build of both levels from committed files,
though not a single ``make signoff`` invocation. Stages ran at 8 threads,
placement at 4.

Stage times (seconds, from the make log)::

    synth: 88   floorplan: 8   pdn: 24   place: 1486   scan: 62   cts: 211
    grt: 1065   route: 2201    repair: 4840   final: 42

Up to the detailed route
------------------------

The stages repeated full-4 exactly: the same global route and the same
detailed route, pass for pass::

    grt: total overflow 410 (left to the detailed router up to 500)
    grt: ss_100C_1v60 setup WNS -0.017 ns TNS -0.046 ns, hold WNS 0.291 ns TNS 0.000 ns
    [INFO DRT-0199]   Number of violations = 29690.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 1205 net violations.

Repair stage
------------

One round (``REPAIR_ROUNDS=1``) on the routed block's extraction::

    repair: before ss_100C_1v60 setup WNS -2.696 ns TNS -354.521 ns, hold WNS 0.072 ns TNS 0.000 ns
    repair: 1426 antenna diodes placed
    repair: 8 clock nets at double width: clknet_5_6_0_clk_pix_regs ... clknet_1_1_1_clk_pix ...
    repair: after ss_100C_1v60 setup WNS -0.578 ns TNS -4.045 ns, hold WNS 0.217 ns TNS 0.000 ns
    repair: after 158 slew and 1 capacitance violations
    route: wires of 50403 data nets destroyed
    route: global route overflow 1004
    route: 2 violations after detailed route
    [INFO ANT-0002] Found 357 net violations.

The detailed route took 64 passes. It was down to 1,406 violations at the
fourth and to 10 to 50 from the twelfth on, and ended at 2, both on net
``_00144_``, which runs inside the corner of ``u_mem.u_cur0.u_lo`` on met2
to reach a ``buf_6`` that the repair's legalization put 8 um west of the
macro.

Sign-off of A
-------------

``signoff run signoff/octa.toml --record`` (every check)::

    PASS  equiv, bench, coverage, gatesim, crossings, design, size, structure, power, grid,
          parasitics, placement, corners, macros, constrained, exceptions, sdc, ir
    OPEN  antenna      fail nets: 357 nets break an antenna rule: _00150_ on met3 at
                       u_correlator.product[4][8]$_DFF_P_/D (ratio 872.70, at most 400.00) ...
    OPEN  electrical   fail slew/func/ss_100C_1v60: 523 pins over; worst
                       u_correlator.u_slide_reader.u_compander.code[3]$_DFF_PN0_/D 8.354 ns (at most 1.2)
                       fail capacitance/func/ss_100C_1v60: 59 pins over; worst wire13253/X 456.6 fF (at most 81.49)
    OPEN  slack        fail setup/func/ss_100C_1v60: -6.9296 ns (at least 0), u_correlator.u_slide_reader.
                       u_compander.half_q[1]$_DFF_PN0_/Q to ...code[3]$_DFF_PN0_/D; 324 of 12853 endpoints miss
                       fail hold/func/tt_025C_1v80: -0.14072 ns, u_differential.reference[7]$_SDFF_PN0_/Q to
                       u_mem.u_ref1.u_lo.dout0_q[31]$_DFF_P_/SCD; 1 of 12847 endpoints miss
    OPEN  clocks       fail port_skew/func/ss_100C_1v60/clk_pix: 0.60144 ns (at most 0.5),
                       u_input.ref_data_q[20]$_DFF_P_/CLK at 8.392, mean 7.79; 37 of 104 port registers over
    FAIL  routing      fail rules/Short/met2: 2 ... _00144_ and inst:u_mem.u_cur0.u_lo.u_macro
    FAIL  lvs          fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 11 faults at the macro's edge
    OPEN  mutants      24 of 30 caught; OPEN rtl (tool, the same 14 registers)

The repair made setup worse, not better. The worst path ends in a
``buf_1`` (``wire13253``) that repair_design put in as a repeater on a long
net: it drives 1.8 mm (456.6 fF) to one flop and its diode, at 8.35 ns.
With only the SPEF read, the resizer had no parasitics source, so it timed
every net that it changed with wire-load models (EST-0027 in the log)
and sized the repeaters for almost no load. The fix (commit 50551c8) sets
the source to placement after the SPEF is read, so that changed nets are
estimated and unchanged ones keep their extracted values (run repair-2).

Port skew went from 1 register over to 37, now late rather than early.
(Correction from full-6, which has no double-width clock net and the same
0.60 ns with 38 registers late: the explanation below does not hold; see
full-6.)
The delay cell in front of ``u_correlator.window[2][2]`` did its part, but
the double-width clock nets changed the tree's balance: the register tree's
branch to the input registers is now about 0.6 ns later than the mean.
Double width did not even help the nets it was for: the global router
dropped the rule on ``clknet_5_6_0_clk_pix_regs`` and two others under
congestion (GRT-0273), and B's report below still finds
``clknet_5_1_0_clk_pix_regs`` at 1.04 ns and ``clknet_5_6_0_clk_pix_regs``
at 0.96 ns. The step was taken out of the repair again.

The antenna count fell from 1,205 to 357 nets. The diodes were placed from
the old wires, and the new global route of the data nets took other paths.

Revision B
----------

B's ECO started from this A::

    Nets over the 0.8 ns transition limit at ss_100C_1v60
      clock nets       2
      data nets      768
    Hold misses at ff_n40C_1v95 with 60 ps uncertainty
      func           5     -0.126     -0.160

    cells added                                         116
      of which hold buffers                               7
    cells resized                                       946
    cells added or resized (bar 1,500)                 1062
    data nets over 0.8 ns at ss_100C_1v60         768      375
    setup WNS at ss_100C_1v60 (ns)                      -0.908

Those after-figures rest on wire-load models for the changed nets (see
above). Its route session destroyed 54,316 data nets' wires, and the new
global route overflowed by 1,197 tracks.

The ECO's detailed route ended its 60 passes at 10 shorts, all of net
``net10711`` against ``u_mem.u_cur0.u_lo`` at the same macro corner as A's
two. B's sign-off (``signoff run signoff/octa_b.toml --record``)::

    SIGNOFF FAIL octa_b (not signed off): 16 passed; failed: equiv, frozen, ir, parasitics, goals;
    open: mutants, rtl, routing, antenna, drc, lvs, slack, clocks, electrical

Equivalence with A's final netlist, the frozen items (ports, logic, clock
tree, pins, outline, met5), IR drop (2.67% and 2.38%) and the ECO budget
(``eco_changes`` 1062, at most 1500) all pass; they fail only because
their pending rows from full-4 were still in place, and those rows are
gone now. The real misses::

    parasitics  8 of 58407 loaded nets have no or partial parasitics: clknet_4_10__leaf_u_differential.gated_clk,
                clknet_5_30_0_clk_pix_regs, ... (the eight double-width clock nets)
    routing     fail opens: 8 of 58542 signal nets open: clknet_5_1_0_clk_pix_regs ...
                fail rules/Metal_Spacing/met3: 1, clknet_5_6_0_clk_pix_regs at 1994.100 772.480 um
    drc         m3.2 1, m3.6 15, m4.4a 26
    lvs         3 faults at the macro's edge (net10711), 8 opens
    slack       setup/func/ss_100C_1v60: -9.3134 ns, 140 of 12853 endpoints miss
                hold/func/ff_n40C_1v95: -0.035131 ns, 17 endpoints miss
    electrical  slew/func/ss_100C_1v60: 1664 pins over; worst antenna_diode_739/DIODE 10.16 ns (at most 0.8)
    clocks      port_skew/func/ss_100C_1v60/clk_pix: 0.73189 ns (at most 0.5), 24 of 104 port registers over
    antenna     391 nets

The ECO's route session kept the clock nets' wires, and on the eight
double-width nets those wires did not survive the new route. The step is
out of A's repair, so B's tree will carry no such rule.

Own checks
----------

``make signoff`` then ran the project's scripts on both final netlists and
databases, and all passed::

    scan_shift: 8 passed, 0 failed          (A, then B)
    reset_xcheck: 4 passed, 0 failed        (A, then B)
    PASS cells added or resized: 1062 (116 added, 946 resized), at most 1500
    PASS hold buffers: 1.12% of 500246 um2 of cells (0.01% added by the ECO), under 8%
    PASS macros unchanged: 10 of 10 in their places, 10 expected
    PASS flops added: 0, none allowed
    FLOORPLAN CHECK PASSED: build/octa/final.odb
    FLOORPLAN CHECK PASSED: build/octa_b/final.odb

``make`` ended with an error, as it must while either sign-off fails.

Layout after routing: ``full-5/layout.png``; placement: ``full-5/placed.png``
(the same placement as full-4).
