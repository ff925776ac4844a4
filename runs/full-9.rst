full-9: the whole flow from a clean clone, through both sign-offs
=================================================================

Inputs: a clean clone with an empty build folder and ``make -j2 signoff``
at ``THREADS=8`` (placement at its pinned 4), without ``ALLOW_OVERFLOW``.
The clone started at commit 5b0ebd7. Its make was stopped twice and
started again in the same folder, each time after a flow change that run
full-8 had shown to be needed: in the repair stage, at commit c07cbd1
(full-8's round 3 had stopped on RSZ-0074), which ran the repair stage
from its start, and after the repair stage, at commit b94273a, which added
the fix stage. Before the sign-offs the clone was moved to commit 2ccefe8,
which changes only ``signoff/pending``. Every stage therefore ran on the
inputs of commit 2ccefe8 (its stage keys match), but not in one make
invocation.

What the tools said
-------------------

::

    place: 394 s
    place clk_pix setup: WNS 0.186 ns, TNS 0.000 ns
    cts: clk_pix tree: 2396 free-running sinks, 593 leaves, fanouts 2 2 2 4 under the root, 4 trunk buffers, root at (3377, 606)
    cts repaired: ss_100C_1v60 setup WNS 0.059 ns TNS 0.000 ns, hold WNS 0.279 ns TNS 0.000 ns
    grt: overflow 0 after the first global route
    grt:end ss_100C_1v60 setup WNS 0.049 TNS 0.000, hold WNS 0.259 TNS 0.000 (ns)
    grt: overflow 0 after repair
    route: 0 violations after detailed route
    route:extracted ss_100C_1v60 setup WNS 0.577 TNS 0.000, hold WNS 0.283 TNS 0.000 (ns)
    repair: 140 cells added or resized, wires of 439 nets destroyed
    route: antenna round 1, 648 nets over the ratio
    route: 870 diodes in this session, 3 antenna nets left
    repair_1:extracted ss_100C_1v60 setup WNS 0.692 TNS 0.000, hold WNS 0.185 TNS 0.000 (ns)
    repair_1:extracted 0 slew and 0 capacitance violations
    repair: repair_1 meets setup, hold, transitions and capacitance; no further round
    fix: net9478 split at (4902.2, 639.3) um, 27 loads
    fix: 3 cells added, wires of 6 nets destroyed
    route: 3 diodes in this session, 0 antenna nets left
    fix:extracted ff_n40C_1v95 setup WNS 4.250 TNS 0.000, hold WNS 0.031 TNS 0.000 (ns)
    eco: 166 cells added or resized (bar 1,500), 0 flops added, hold buffers 0.00% of cell area (bar 8%)

A's sign-off::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed, 3600 s
    PASS  lvs          10 of 10 items passed, 1925 s
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    figures: setup_slack_ns=0.692 hold_slack_ns=0.0306 port_skew_ns=0.198 clock_skew_ns=0.657
             clock_slew_ps=98.9 ir_drop_pct=2.01 power_mw=172.9 cell_area_um2=511,720 utilisation_pct=46.4
    SIGNOFF OPEN octa (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

B's sign-off::

    PASS  frozen       8 of 8 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 4 pins over; worst _69808_/B 0.8769 ns (at most 0.8), _69807_/Y 0.8769 ns (at most 0.8)
            fail slew/shift/ss_100C_1v60: 4 pins over; worst _69808_/B 0.8769 ns (at most 0.8), _69807_/Y 0.8769 ns (at most 0.8)
    OPEN  mutants      1 of 2 items passed

    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 3828 s
    figures: setup_slack_ns=0.686 hold_slack_ns=0.0350 eco_changes=166 port_skew_ns=0.198 ir_drop_pct=2.01
    SIGNOFF FAIL octa_b (not signed off): 28 passed; failed: electrical; open: mutants

The project's own checks at the end of ``make signoff``::

    views: build/octa (revision A), 0 faults
    views: ss_100C_1v60 clk_pix insertion 6.425 to 7.325 ns
    views: ff_n40C_1v95 clk_pix insertion 2.479 to 2.747 ns
    views: build/octa_b (revision B), 0 faults
    scan_shift: 8 passed, 0 failed            (A and B)
    reset_xcheck: 4 passed, 0 failed          (A and B)
    PASS cells added or resized: 168 (44 added, 124 resized), at most 1500
    PASS hold buffers: 0.50% of 512896 um2 of cells (0.00% added by the ECO), under 8%
    PASS flops added: 0, none allowed
    FLOORPLAN CHECK PASSED: build/octa/final.odb   (and build/octa_b/final.odb)
    make: *** [Makefile:257: signoff] Error 1

The make ends with an error because B's sign-off failed; every own check
passed. The cell count of ``check_eco_b`` includes the two antenna diodes
that B's route added after the ECO's own count of 166.

Diagnosis
---------

The flow now reaches both sign-offs without a gate overridden or a stage
carried by hand. The floorplan of run grt-3 leaves the global route with
no overflow, before and after its repair, and the detailed route starts
from it with the default gate. The detailed route ends with no violation,
setup +0.577 ns at ss and hold met at every corner. One repair round
mends what is left (140 cells, 439 nets routed again) and its antenna
rounds leave 3 nets, with no transition miss at any corner on the
extraction, so the second round finds nothing to do. The fix stage splits
the 3 antenna nets, one more diode round clears them, and the extraction
still shows no transition miss.

A passes every check but the mutant bar, which stands in
``signoff/pending`` after three attempts, so its verdict is OPEN.

B's ECO changed 166 cells (42 added, one of them a hold buffer, and 124
resized; 7 slow nets of A's database split) and counted no data net over
0.8 ns on its own parasitics. Its sign-off passes everything but
transitions and the mutant bar. Four pins stay over 0.8 ns at ss, the
worst ``_69808_/B`` and its driver ``_69807_/Y`` at 0.877 ns, at a gate
that the ECO resized and moved. The ECO times the nets that it changes on
placement estimates and repairs to only 5% under the limit, to spend few
of its 1,500 changes, and the routed nets came out up to 10% slower than
that. B needs the check on its own extraction that A's fix stage makes,
or a wider margin; it has 1,334 changes to spare.

Before and after
----------------

===============================================  ===================  ============
figure                                           full-8               full-9
===============================================  ===================  ============
global-route overflow, first / after repair      120 / 118            0 / 0
detailed route started with ALLOW_OVERFLOW       yes                  no
repair rounds run                                3 (round 3 stopped)  1
setup at ss, sign-off (A, WNS, ns)               +0.879               +0.692
hold, worst corner, sign-off (A, ns)             +0.066 at ff         +0.031 at ff
port registers from the mean at ss (A, ns)       0.404                0.198
register arrival spread at ss (A, ns)            0.820                0.657
pins over 1.2 ns (A)                             11                   0
antenna nets (A)                                 0                    0
static IR drop (A, %)                            2.10                 2.01
std-cell area (A, um2)                           516,155              511,720
A's sign-off, checks failing on their own items  electrical, mutants  mutants
B: cells changed (of 1,500)                      110                  166
B: pins over 0.8 ns at ss                        39                   4
===============================================  ===================  ============

Not checked
-----------

Full-9 is not one make invocation (see Inputs). The record check is not
applicable with ``--record``. B's sign-off read ``signoff/pending`` of
commit 2ccefe8, which had no row for B's transitions, so its verdict is
FAIL and not OPEN; the row was added afterwards. ``signoff run
--release`` was not run on either level.
