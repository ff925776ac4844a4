release-1.1: the release bars on run full-11
============================================

Release 1.1 is commit f1d7ae2, tagged ``release-1.1``. Its layout,
constraints and RTL are those of release 1.0. It adds the quiet-port
bound to the interface specification and the bench, the own proofs of the
mutant survivors, a final picture without fill, and utilization lines of
the floorplan check that leave fill out.

``signoff run --release`` ran on full-11's build from full-11's checkout,
after the make had ended, on A and then on B, each into its own folder and
with nothing else beside it but the landing checks (``make ci`` in another
clone, which reads none of the build).

=======  =====================  =====================  =========================
level    start (UTC)            end (UTC)              verdict
=======  =====================  =====================  =========================
A        2026-12-27 20:58:14    running                
B        not started            
=======  =====================  =====================  =========================

The make's own sign-offs read SIGNOFF OPEN on both levels with the
mutant bar as the one open item (25 of 30 against 26, a ``tool:`` row),
so the release bars can only fail on it.
