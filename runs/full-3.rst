full-3: place-8 routed with its overflow left to the detailed router (stopped)
==============================================================================

Inputs: the database of run place-8 (commit 515b989), taken by ``make gds
ALLOW_OVERFLOW=1 DROUTE_END_ITER=8`` at 8 threads through scan, clock tree,
global route and detailed route. With ``ALLOW_OVERFLOW`` the global route
runs five congestion iterations and skips its repairs, so this run only
shows whether the detailed router can absorb the overflow.

What the tools said
-------------------

::

    grt: total overflow 9977 (left to the detailed router up to 500)
    [WARNING FLW-0202] Global route overflows by 9977; going on because ALLOW_OVERFLOW is set.
    grt: ss_100C_1v60 setup WNS -1.380 ns TNS -58.506 ns, hold WNS 0.092 ns TNS 0.000 ns
    grt: ff_n40C_1v95 setup WNS 4.010 ns TNS 0.000 ns, hold WNS 0.004 ns TNS 0.000 ns
    [INFO DRT-0199]   Number of violations = 54157.
    [INFO DRT-0199]   Number of violations = 31451.
    [INFO DRT-0199]   Number of violations = 29563.

Diagnosis
---------

The first three passes took about 55 minutes and removed only 6% of the
violations in the third. At that rate the eight passes would have ended
near 20,000 violations after another hour and a half, so the route was
stopped and no database was saved. The overflow has to come down at the
placement (run place-11), not in the detailed router.

Not run: the rest of the route, fill, GDS, sign-off of A, and B's ECO.
