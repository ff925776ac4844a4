full-4: the two-row floorplan through routing and sign-off
==========================================================

Inputs: the placement and global route of run place-14 (synthesis of the
frozen RTL, floorplan and grid of commit d5a6e63), taken by ``make`` through
``route``, ``final``, ``gds`` and ``views``, and by ``make eco_b gds_b``
to revision B. Stages at 8 threads, placement at 4. The route script is
that of commit 0b422c6: detailed routing with up to 64 passes
and no diode round after it.

What the tools said
-------------------

::

    [INFO DRT-0199]   Number of violations = 29690.
    [INFO DRT-0199]   Number of violations = 13148.
    [INFO DRT-0199]   Number of violations = 12003.
    [INFO DRT-0199]   Number of violations = 1599.
    [INFO DRT-0199]   Number of violations = 183.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:01:14, elapsed time = 00:34:58
    [INFO ANT-0002] Found 1205 net violations.

The first two routes of this database ran with a diode round after the
detailed route. Both converged to 0 violations in nine passes, and both
rounds stopped in repair_antennas' incremental global route::

    [INFO GRT-0015] Inserted 9800 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first time the stage kept no database; the route script then saved the
detailed route before the round and allowed congestion in it, and the
second run stopped the same way. The round was taken out, and the saved
detailed route of the second run is the stage's database (the route script
now writes the same database without the round, because the detailed route
repeats exactly at 8 threads, as the two runs' identical pass counts show).

Sign-off of A
-------------

``signoff run signoff/octa.toml --record`` from ``make -j2 signoff``::

    PASS  equiv        6 of 6 items passed, 82 s
    PASS  bench        16 of 16 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  gatesim      24 of 24 items passed, 326 s
    OPEN  mutants      1 of 2 items passed, 402 s
    OPEN  electrical   11 of 19 items passed, 568 s
            fail slew/func/ss_100C_1v60: 1005 pins over; worst _56340_/A 6.8 ns (at most 1.2)
    OPEN  slack        37 of 42 items passed, 570 s
            fail setup/func/ss_100C_1v60: -2.6958 ns (at least 0), u_peak.window_used$_DFFE_PN0P_/Q
                 to u_correlator.window[0][7]$_DFFE_PP_/D; 312 of 12853 endpoints miss
            fail hold/func/tt_025C_1v80: -0.012814 ns (at least 0), u_correlator.window[10][1]$_DFFE_PP_/Q
                 to u_mem.u_ref0.u_hi.g_read_port.addr1_q[1]$_DFF_P_/SCD; 2 of 12847 endpoints miss
    OPEN  antenna      0 of 1 items passed, 666 s
            fail nets: 1205 nets break an antenna rule
    PASS  power        4 of 4 items passed, 686 s
    OPEN  clocks       15 of 16 items passed, 855 s
            fail port_skew/func/ss_100C_1v60/clk_pix: 0.65644 ns (at most 0.5)
    FAIL  routing      6 of 7 items passed, 881 s
            fail pending/*: nothing fails under the pending row octa:routing: remove the row
    PASS  ir           2 of 2 items passed, 973 s
    OPEN  rtl          5 of 6 items passed, 1171 s
            fail registers: 14 of 6456 registers' next states differ from the RTL
    FAIL  lvs          10 of 11 items passed, 1903 s
            fail pending/*: nothing fails under the pending row octa:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 3484 s
            fail pending/*: nothing fails under the pending row octa:drc: remove the row
    SIGNOFF FAIL octa (not signed off): 20 passed; failed: routing, drc, lvs; open: mutants, rtl,
        antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The three failures are pending rows that nothing fails under any more:
routing, LVS and DRC are clean, and their rows are removed. Power on the
workload is 177.7 mW, the wire length 4.03 m.

=====================================  ===========  ===========
figure                                 full-2       full-4
=====================================  ===========  ===========
floorplan                              one row,     two rows,
                                       rotated      unrotated
global-route overflow                  372          410
router violations                      1,410        0
setup WNS at ss, sign-off (ns)         -2.906       -2.696
endpoints missing setup                189          312
hold WNS (ns)                          -0.051 (tt)  -0.013 (tt)
pins over 1.2 ns at ss                 916          1,005
antenna nets                           985          1,205
port skew at ss, clk_pix (ns)          0.993        0.656
static IR drop, VPWR                   2.60%        2.69%
LVS                                    6 shorts     clean
DRC                                    not run      clean
=====================================  ===========  ===========

Diagnosis
---------

The route is clean, and LVS, IR drop (2.69% on VPWR, 2.38% on VGND, under
3%), equivalence and the grid pass. What fails comes from the repairs that
the flow has not yet made on the routed block:

- Setup at ss misses by 2.696 ns on 312 endpoints. The worst path runs
  from ``u_peak.window_used`` to the correlator's window register, and
  about 2.3 ns of it is wire on two nets driven by small buffers
  (``place9594`` with 321 fF, ``_52368_`` with 149 fF), longer on the
  extracted wires than on the global route that the last repair saw
  (-0.017 ns there).
- 1,005 pins exceed 1.2 ns at ss, the worst 6.8 ns on ``_56340_/A``.
- Antennas are unrepaired (1,205 nets), because the diode round after the
  detailed route stops on GRT-0232.
- Port skew at ``clk_pix`` is 0.656 ns against 0.5 ns: one of 104 port
  registers (``u_correlator.window[2][2]``) is clocked 0.66 ns early, on
  the correlator's gated branch. The tree's insertion is about 8.2 ns at
  ss, 3.2 ns of it in the nine-buffer trunk.
- Hold misses by 13 ps at tt and 11 ps at ff on five scan-input endpoints.

The fix for the first three is a repair stage on the routed database, with
the extracted parasitics, ahead of fill: repair_design and repair_timing,
legalization of the changed cells, and an incremental route, the same
steps as B's ECO. Antennas need another way: a trial of the global
route's own diode round on this database (the route script with the
round forced on under overflow, 5 iterations) inserted 8,252 diodes in the
first iteration and stopped on the same GRT-0232 after 75 minutes, although
that session's global route had allowed congestion. So the diodes' global
route does not take the setting, and the overflow must go to 0 or the
diodes must reach the detailed router another way.

Revision B
----------

``make eco_b`` on A's final database, timed with A's extracted
parasitics from the views. B's limits on A as it stands (``before.rpt``)::

    Nets over the 0.8 ns transition limit at ss_100C_1v60
      clock nets       3
      data nets     2535
    Hold misses at ff_n40C_1v95 with 60 ps uncertainty
      func           4     -0.031     -0.084

The repair before routing::

    [INFO RSZ-0039] Resized 2550 instances.
    [INFO RSZ-0038] Inserted 353 buffers in 2663 nets.
        final |       0 |     271 |        0 |     36 |    63 |    +0.1% |   -0.612 | ...
    [INFO RSZ-0032] Inserted 18 hold buffers.
    eco: wires of 6512 nets destroyed

That is over 3,000 changes against B's budget of 1,500, and 478 data nets
stay over 0.8 ns (``after.rpt``). Hold is met, and setup on the ECO's
estimates came from -2.696 to -0.612 ns, which shows what a repair on A's
routed block can recover. B's budget needs A to leave its nets under
0.8 ns in the first place.

The ECO's detailed route failed three times. First it stopped on
DRT-1231 at ``u_differential.res_data[8]$_DFF_PN0_/RESET_B``, and the
retry did not fire: the Tcl error holds only the message id, the log was
not yet flushed, and the database keeps the instance name's backslashes.
With those fixed, the retry destroyed the wires of 18 nets around the
cell and the route went on, but settled at 18,175, 17,559, 17,374 and
17,293 violations, nearly all shorts (7,293 on met1, 4,828 on met3, 2,561
on met2), and was stopped. The clock nets are held do-not-touch in the
ECO, which might have kept their wires fixed where new and resized cells
now overlap them, so a further run freed them before the route. It read
the same counts pass for pass (50,636, 24,675, 23,151, 18,175, 17,559) and
was stopped, and the change was reverted. The cause of the shorts is not
yet found. The router's marker file is written only at the end of a run,
so the next step is a bounded route (``DROUTE_END_ITER``) that writes it,
to see which nets and cells the shorts sit on.

Not run or not checked
----------------------

- B's sign-off: B has no routed database. A bounded ECO route (three
  passes) that would have written the router's marker file was stopped
  unfinished.
- A's own checks on the final netlist (scan shift 8 of 8 chains, the
  four-state reset check 4 of 4, the floorplan check) ran by hand, not
  from ``make signoff``, which stopped on B's ECO. The floorplan check first
  failed on the final database with 23,188 shapes 'above met4', all of
  them on met4, because it counted routing levels from met1; it was fixed
  and passes.
- The whole run was not one ``make signoff`` from a clean checkout: the
  stages up to the global route came from run place-14's build, and the
  detailed route's database from the second route run, as described
  above.
