release-1.0: the release bars on both levels
=============================================

Release 1.0 is commit 49d63f2, whose clean-clone ``make -j2 signoff`` is
run full-10. ``signoff run --release`` applies the release bars, under
which an open item fails. It ran on full-10's databases from the same
checkout, into folders of its own and without ``--record``:
``signoff run signoff/octa.toml --release -j 4`` and ``signoff run
signoff/octa_b.toml --release -j 4``.

A (``octa``)::

    PASS  antenna      1 of 1 items passed, 903 s
    PASS  electrical   19 of 19 items passed, 1613 s
    PASS  slack        42 of 42 items passed, 1614 s
    PASS  clocks       16 of 16 items passed, 2031 s
    PASS  lvs          10 of 10 items passed, 2098 s
    PASS  ir           2 of 2 items passed, 2356 s
    FAIL  mutants      1 of 2 items passed, 2877 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 3856 s
    figures: bench_cycles_per_aline=1040 synth_cells=53206 die_area_um2=7.4665e+06 core_area_um2=7.3906e+06 cell_area_um2=5.1172e+05 wire_length_um=3.4663e+06 power_mw=172.94 period_ns=12.019 setup_slack_ns=0.69209 hold_slack_ns=0.030586 timed_endpoints=27348 exceptions=16 excepted_endpoints=304 max_delays_ns=12
    SIGNOFF FAIL octa (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

B (``octa_b``), started again once B's sign-off had ended, because the
first release run of B was killed by the kernel for lack of memory with
A's sign-off inside the make (see run full-10)::

    PASS  size         2 of 2 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  antenna      1 of 1 items passed, 624 s
    PASS  frozen       8 of 8 items passed, 626 s
    PASS  electrical   19 of 19 items passed, 1032 s
    PASS  slack        42 of 42 items passed, 1038 s
    PASS  clocks       16 of 16 items passed, 1288 s
    PASS  ir           2 of 2 items passed, 1444 s
    PASS  lvs          10 of 10 items passed, 2021 s
    FAIL  mutants      1 of 2 items passed, 2469 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4228 s
    figures: setup_slack_ns=0.68647 hold_slack_ns=0.034984 eco_changes=168 power_mw=172.99 cell_area_um2=5.1293e+05
    SIGNOFF FAIL octa_b (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Both levels fail the release bars on the mutant bar alone (24 of 30
caught against 26), which ``signoff/pending`` lists after three attempts.
Every other check passes (29 on A, 30 on B, with the record check that
the release runs apply). Release 1.0 therefore ships from full-10's
routed databases and is not signed off.

A first release run on run full-9's A (commit 874b20d, ``-j 6``, the same
databases byte for byte) gave the same verdict: 29 checks passed, FAIL on
the mutant bar, setup +0.692 ns and hold +0.031 ns.
