release-1.1: the release bars on run full-11
============================================

Release 1.1 is commit f1d7ae2, tagged ``release-1.1``. Its layout,
constraints and RTL are those of release 1.0. It adds the quiet-port
bound to the interface specification and the bench, the own proofs of the
mutant survivors, a final picture without fill, and utilization lines of
the floorplan check that leave fill out.

``signoff run --release`` ran on full-11's build from full-11's checkout,
after the make had ended, on A and then on B, each into its own folder and
with nothing else beside them but the landing checks (``make ci`` in another
clone, which reads none of the build).

=======  =====================  =====================  ==========================================
level    start (UTC)            end (UTC)              verdict
=======  =====================  =====================  ==========================================
A        2026-12-27 20:58:14    2026-12-27 21:52:59    SIGNOFF FAIL, 29 passed, failed: mutants
B        2026-12-27 21:52:59    2026-12-27 22:42:06    SIGNOFF FAIL, 30 passed, failed: mutants
=======  =====================  =====================  ==========================================

A's release run::

    FAIL  mutants      1 of 2 items passed, 383 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL octa (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The release bars fail on the mutant bar alone, with the same five
survivors as the make's sign-off. The landing checks (``make ci``) ran
beside A's release run, 9 of 9 in 837 s on commit 342ed53.

B's release run::

    FAIL  mutants      1 of 2 items passed, 241 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL octa_b (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The make's own sign-offs read SIGNOFF OPEN on both levels with the
mutant bar as the one open item (25 of 30 against 26, a ``tool:`` row),
so the release bars can only fail on it.
