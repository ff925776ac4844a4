full-11: one make from a clean clone, alone on the machine (release 1.1)
=======================================================================

Inputs: a clean clone of commit f1d7ae2 with an empty build folder and one
``make -j2 signoff`` at ``THREADS=8`` (placement at its pinned 4), without
``ALLOW_OVERFLOW`` and without any stop or restart. Nothing else ran on
the machine while the make ran. The make started at 16:31:02 and ended at
20:58:14 UTC with status 0 (4 h 27 min). The release runs followed it,
one after the other (record ``release-1.1.rst``).

Commit f1d7ae2 differs from release 1.0 in the bench (the quiet-port
passes), the final picture, the floorplan check's utilization lines, the
survivor proofs and ``signoff/pending``. The flow's inputs are those of
release 1.0, and every database, netlist and DEF of both levels is byte
for byte that of run full-10. The GDS files differ only in the time stamps
of their library and structure headers.

What the tools said
-------------------

::

    synth: 84 s     floorplan: 7 s   pdn: 19 s     place: 304 s   scan: 83 s    cts: 166 s
    grt: 544 s      route: 2176 s    repair: 5078 s fix: 1086 s   final: 37 s   gds: 18 s
    eco_b: 1910 s
    grt: overflow 0 after the first global route
    grt: overflow 0 after repair
    route:extracted ss_100C_1v60 setup WNS 0.577 TNS 0.000, hold WNS 0.283 TNS 0.000 (ns)
    repair: repair_1 meets setup, hold, transitions and capacitance; no further round
    fix:extracted ss_100C_1v60 setup WNS 0.692 TNS 0.000, hold WNS 0.185 TNS 0.000 (ns)
    fix:extracted ff_n40C_1v95 setup WNS 4.250 TNS 0.000, hold WNS 0.031 TNS 0.000 (ns)
    eco: 166 cells added or resized (bar 1,500), 0 flops added, hold buffers 0.00% of cell area (bar 8%)
    fix:extracted ss_100C_1v60 setup WNS 0.686 TNS 0.000, hold WNS 0.174 TNS 0.000 (ns)     (B)
    fix:extracted ff_n40C_1v95 setup WNS 4.253 TNS 0.000, hold WNS 0.035 TNS 0.000 (ns)     (B)

The sign-offs inside the make ran from 19:28 (A) and 20:00 (B)::

    A:  PASS  bench        16 of 16 items passed, 103 s
        OPEN  mutants      1 of 2 items passed, 446 s
                fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
        PASS  drc          3 of 3 items passed, 3431 s
        figures: setup_slack_ns=0.69209 hold_slack_ns=0.030586 power_mw=172.94 cell_area_um2=5.1172e+05
        SIGNOFF OPEN octa (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    B:  OPEN  mutants      1 of 2 items passed, 257 s
                fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
        figures: setup_slack_ns=0.68647 hold_slack_ns=0.034984 eco_changes=168 power_mw=172.99 cell_area_um2=5.1293e+05
        SIGNOFF OPEN octa_b (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Against full-10, A's report differs only in the mutant bar (24 to 25 of
30), in the share of the runs with ``rst_pix_n`` low (the longer registers
run) and in its folder names. The five survivors are 12, 20, 23, 26 and 27
on both levels, and sign-off's set-aside analysis ran each under
``prlimit --cpu=15`` and stopped after 5.5 to 12.8 s. The twelve bench
runs took 11.6 s together.

The project's own checks at the end of the make::

    views: build/octa (revision A), 0 faults
    views: build/octa_b (revision B), 0 faults
    scan_shift: 8 passed, 0 failed            (A and B)
    reset_xcheck: 4 passed, 0 failed          (A and B)
    PASS cells added or resized: 170 (46 added, 124 resized), at most 1500
    PASS hold buffers: 0.50% of 512926 um2 of cells (0.00% added by the ECO), under 8%
    PASS flops added: 0, none allowed
    info: placed utilization 46.4% with taps, ties and repair buffers, without fill
    info: cell density 13.2% of the rows, without fill
    info: fill and decap cells 3874161 um2, 52.4% of the core and 86.8% of the rows
    FLOORPLAN CHECK PASSED: build/octa/final.odb
    info: placed utilization 46.5% with taps, ties and repair buffers, without fill
    FLOORPLAN CHECK PASSED: build/octa_b/final.odb

The floorplan check's utilization line read 98.9% on the final database
of full-10 and the density line 100.0%, because both counted the fill.

The final picture (``full-11/layout.png``) is drawn without fill, taps,
rails or signal met1 and met2, and the placed picture
(``full-11/placed.png``) is byte for byte full-10's.

The sign-offs in the make were not release runs. ``signoff run
--release`` ran on the same build after the make (record
``release-1.1.rst``).
