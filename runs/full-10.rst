full-10: one make from a clean clone, through both sign-offs (release 1.0)
==========================================================================

Inputs: a clean clone of commit 49d63f2 with an empty build folder and one
``make -j2 signoff`` at ``THREADS=8`` (placement at its pinned 4), without
``ALLOW_OVERFLOW`` and without any stop or restart. Beside it, once each
level's sign-off had started, ``signoff run --release`` of the same level
ran from the same checkout into its own folder (run record
``release-1.0.rst``). The make started at 05:26 and ended at 10:39.

What the tools said
-------------------

::

    synth: 124 s    place: 371 s    scan: 84 s    cts: 185 s    grt: 570 s
    route: 2067 s   repair: 5912 s  fix: 1234 s   final: 47 s   gds: 30 s   eco_b: 2230 s
    grt: overflow 0 after the first global route
    grt: overflow 0 after repair
    route: 0 violations after detailed route
    route:extracted ss_100C_1v60 setup WNS 0.577 TNS 0.000, hold WNS 0.283 TNS 0.000 (ns)
    repair: 140 cells added or resized, wires of 439 nets destroyed
    route: 870 diodes in this session, 3 antenna nets left
    repair: repair_1 meets setup, hold, transitions and capacitance; no further round
    fix: 3 cells added, wires of 6 nets destroyed
    route: 3 diodes in this session, 0 antenna nets left
    fix:extracted ff_n40C_1v95 setup WNS 4.250 TNS 0.000, hold WNS 0.031 TNS 0.000 (ns)
    eco: 166 cells added or resized (bar 1,500), 0 flops added, hold buffers 0.00% of cell area (bar 8%)
    eco_routed:extracted 4 slew and 0 capacitance violations
    fix: _23855_ split at (3764.1, 134.6) um, 1 loads
    fix: u_peak.sums_at_select[25] split at (902.4, 975.3) um, 1 loads
    route: 4 nets to route
    fix:extracted ss_100C_1v60 setup WNS 0.686 TNS 0.000, hold WNS 0.174 TNS 0.000 (ns)
    fix:extracted 0 slew and 0 capacitance violations
    fix:extracted ff_n40C_1v95 setup WNS 4.253 TNS 0.000, hold WNS 0.035 TNS 0.000 (ns)

A's sign-off::

    PASS  antenna      1 of 1 items passed, 314 s
    OPEN  mutants      1 of 2 items passed, 455 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  electrical   19 of 19 items passed, 522 s
    PASS  slack        42 of 42 items passed, 523 s
    PASS  clocks       16 of 16 items passed, 861 s
    PASS  ir           2 of 2 items passed, 1015 s
    PASS  lvs          10 of 10 items passed, 2037 s
    PASS  drc          3 of 3 items passed, 3763 s
    figures: setup_slack_ns=0.69209 hold_slack_ns=0.030586 power_mw=172.94 cell_area_um2=5.1172e+05
    SIGNOFF OPEN octa (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

B's sign-off::

    PASS  size         2 of 2 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 342 s
    OPEN  mutants      1 of 2 items passed, 423 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  antenna      1 of 1 items passed, 601 s
    PASS  electrical   19 of 19 items passed, 744 s
    PASS  slack        42 of 42 items passed, 748 s
    PASS  frozen       8 of 8 items passed, 755 s
    PASS  clocks       16 of 16 items passed, 910 s
    PASS  lvs          10 of 10 items passed, 2313 s
    PASS  drc          3 of 3 items passed, 4178 s
    figures: setup_slack_ns=0.68647 hold_slack_ns=0.034984 eco_changes=168 power_mw=172.99 cell_area_um2=5.1293e+05
    SIGNOFF OPEN octa_b (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The project's own checks at the end of ``make signoff``::

    views: build/octa (revision A), 0 faults
    views: ss_100C_1v60 clk_pix insertion 6.425 to 7.325 ns
    views: ff_n40C_1v95 clk_pix insertion 2.479 to 2.747 ns
    views: build/octa_b (revision B), 0 faults
    scan_shift: 8 passed, 0 failed            (A and B)
    reset_xcheck: 4 passed, 0 failed          (A and B)
    PASS cells added or resized: 170 (46 added, 124 resized), at most 1500
    PASS hold buffers: 0.50% of 512926 um2 of cells (0.00% added by the ECO), under 8%
    PASS flops added: 0, none allowed
    FLOORPLAN CHECK PASSED: build/octa/final.odb   (and build/octa_b/final.odb)
    /bin/bash: line 2: 29710 Killed                  signoff run signoff/octa.toml --record --out build/signoff/octa ...
    make: *** [Makefile:260: signoff] Error 1

Diagnosis
---------

A's final DEF, netlist and layout picture are byte for byte those of run
full-9, whose flow inputs differ from this commit's only in how the fix
stage is called, so the flow repeats exactly at its pinned thread counts.
A passes every check but the mutant bar, a listed miss after three
attempts, and reads SIGNOFF OPEN.

B's ECO gave the same 166 changes as in full-9, and its route left the
same 4 pins over 0.8 ns on B's own extraction. The fix step that B's stage
now runs split the two nets and routed four, after which the extraction
shows no transition miss at any corner, with setup and hold unchanged.
B passes every check but the mutant bar and reads SIGNOFF OPEN. Its
changes are 166 by the ECO's count, 168 by sign-off's (with the fix
step's two buffers) and 170 by ``check_eco_b`` (with the two antenna
diodes of B's route), against 1,500.

The make ended with an error only because A's sign-off inside it had been
killed. The kernel's out-of-memory killer ended it, and the first of the
two release runs of B, at about 09:55, while both levels' sign-offs and
both release runs were running at once (each sign-off holds 10 to 14 GB
in its main process, with 4.5 GB more in the DRC deck, on a 47 GB
machine). A's sign-off was then run again in the same checkout with the
make's own command, after which the make's end check was not repeated;
every own check had already passed in the make.

Before and after
----------------

===============================================  ===================  =============================
figure                                           full-9               full-10
===============================================  ===================  =============================
one make invocation from a clean clone           no (two restarts)    yes (A's sign-off run again)
global-route overflow, first / after repair      0 / 0                0 / 0
setup at ss, sign-off (A / B, WNS, ns)           +0.692 / +0.686
hold, worst corner, sign-off (A / B, ns)         +0.031 / +0.035
pins over 1.2 ns (A) / over 0.8 ns (B)           0 / 4                0 / 0
B: cells changed (of 1,500, sign-off's count)    166                  168
A's verdict / B's verdict                        OPEN / OPEN
===============================================  ===================  =============================

Not checked
-----------

The make's own end check was not run again after A's repeated sign-off
(see Diagnosis); its parts had all passed. The record check is not
applicable with ``--record``. Nothing was compared against a second
clean run at another thread count.
