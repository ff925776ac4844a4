tb-9: bench for M taken from the A-line's own reference
=======================================================

Inputs: the RTL of commit 27bcc6d, in which M is the integer mean of the
companded amplitudes of the A-line's own reference, with the vectors, model
and bench of commits 8c9f1de to the one that records this run. The function
checks ran as ``signoff run signoff/octa.toml --only
lock,design,bench,coverage,mutants`` with four cores, on a machine that was
also running a layout. The pre-mend runs built the new bench against
``rtl/`` of commit 1c4a4ee in a worktree outside the repository.

Cause and fix
-------------

With M taken from the last complete current A-line, the first tissue A-line
after a dark one (blank, or noise alone) was correlated with M near 0. Its
sums kept the slope of the tissue's mean profile, and the arg-max could run
to the shallow end lag. The RTL now keeps a mean per reference buffer. The
model's ``correlate_and_track`` takes M from the reference it correlates
against, and its A-line state machine no longer carries M, so the bench
computes every expected result with the new rule. All twelve runs pass on
the new RTL.

The new vectors (``dark*.hex``, seed 4160) are twelve B-scans of two dark
A-lines and eight fading-tissue A-lines, at -6.5, +3.4 and -44.7 pixels,
with blank or noise (deviation 3) dark A-lines and CENTRE_INIT at the
rounded shift plus or minus 3. The earlier vectors are byte for byte those
of before (``cmp`` on all twelve files).

The engine test is in the boundaries run: 32 B-scans back to back, each of
two blank A-lines and one tissue A-line at -6.5 pixels, from CENTRE_INIT
-10, LAGS 14. We send every tissue A-line as the first after blank ones
because on these vectors the B-scans as generated would not show the fault.
Only the first tissue A-line of each sees M of a blank A-line, and none of
the four at -6.5 ran away. In a Monte Carlo of 40 fresh tissue A-lines at
-6.5 from centre -10 with M 0 (a Python copy of the correlator), 14 ran to
-17.

Fail before, pass after
-----------------------

With the committed bench, the RTL of 1c4a4ee fails boundaries at the first
tissue A-line (``A-line 2 pixel 0 (cycle 4695): decorrelation 8 amplitude
197, expected 0 196``) and corners at the fading-tissue B-scan, before the
new tests are reached. In a copy of the bench without the comparison with
the model and without the self-check, the engine test fails on 8 of 32
tissue A-lines::

    MISMATCH at 1231225.351 ns: after-dark B-scans: tissue A-line 3 shift word -17.0000 pixels, true shift -6.500
    after blank A-lines at -6.500 pixels from CENTRE_INIT -10, tissue shift words: -6.6875 -6.6875 -6.4375 -17.0000 -17.0000 -17.0000 -17.0000 -6.6250 -6.6250 -16.3750 -6.4375 -6.6250 -6.7500 -6.6875 -6.6250 -6.4375 -6.6250 -6.3750 -6.5625 -6.5625 -6.6250 -6.6250 -17.0000 -6.5625 -6.4375 -6.6250 -6.6250 -6.5625 -17.0000 -6.5625 -15.9375 -6.6875

On 27bcc6d the same 32 words lie between -6.69 and -6.31 pixels::

    after blank A-lines at -6.500 pixels from CENTRE_INIT -10, tissue shift words: -6.6250 -6.5625 -6.5625 -6.3750 -6.4375 -6.4375 -6.4375 -6.5625 -6.5625 -6.5625 -6.3750 -6.5625 -6.6250 -6.5625 -6.5625 -6.3750 -6.3750 -6.3125 -6.5625 -6.5625 -6.5625 -6.6250 -6.5625 -6.4375 -6.3750 -6.4375 -6.5625 -6.3750 -6.6875 -6.5625 -6.6250 -6.6250

The M probes, in the same copy with the stop after the first failures also
removed, fail every part on 1c4a4ee:

====================================================  ======================  ======================
probes                                                1c4a4ee                 27bcc6d
====================================================  ======================  ======================
four back to back after a bright current A-line       -64, -128, -160, -192   -92, -125, -155, -190
after a blank A-line and a broken reference           -192                    -188
after a pixel reset                                   -186                    -188
====================================================  ======================  ======================

On 1c4a4ee the first probe takes M 227 from the bright A-line, the others M
0 from the probe before, and the last M 150 from the pixel reset.

The window load probes also had to change. With M from a reference that is
bright outside the window span (M 225), the zero pixels of the old probe's
current A-line added -M times the bright reference to every lag and pulled
the step to -7 (``window load probe 0: shift word 368, expected 560``, with
the engine and the model in agreement). The current A-line now holds code
225 at every pixel but x = 0, so only pixel 0 adds to the sums again. With
M from the reference, no A-line of the corners run reached warp phases 4
and 15 any more (lines 23 and 34 of ``octa_warp_kernel.sv`` uncovered in
the first function run), so two impulse A-lines with fractions -4 and +1
were added.

Model self-check
----------------

Worst error in pixels by lag count, from the workload run's log. The
fading-tissue and after-dark bounds are one pixel for the shift word and the
next centre, the others 4/16.

==================================  ======  ======  ======  ======  ======
vectors                             12      14      16      18      20
==================================  ======  ======  ======  ======  ======
pairs and speckle B-scans           0.1750  0.1750  0.1750  0.1750  0.1750
fading tissue                       0.3375  0.4000  0.4000  0.4000  0.4000
after-dark B-scans, as run          0.4000  0.4000  0.4000  0.4000  0.4000
tissue A-lines outside lag range    12      2       2       2       1
after-dark, each first after blank  0.4000  0.4000  0.4000  0.4000  0.4000
with M 0 (old rule, copy)           9.50    10.50   11.50   12.50   13.50
fraction sweep                      0.1875  0.1875                  0.1875
==================================  ======  ======  ======  ======  ======

The next centre stays within 0.5 pixel of the true shift wherever a bound
applies. In a copy of the bench with M 0 for the tissue A-lines taken as
the first after blank ones, the self-check fails (116 mismatches, the first
``tissue A-line 2 of after-dark B-scan 0 (-6.500 pixels) first after blank
ones from -10 at 18 lags, shift -6.5000 found as -19.0000``).

The after-dark B-scans as run carry a bound only where the true shift lies
in the lag range of the centre. Noise alone steps the centre at random, so
after two noise A-lines the centre of four of the six noise B-scans is 8 to
10.5 pixels from the shift at some lag count. The first tissue A-line is then
off by up to 4.9 pixels (14 lags) until the centre walks back, and at 12
lags the -44.7 B-scan from CENTRE_INIT -48 never finds the tissue again
(errors 7.3, 13.3 and 17.2 on its first three tissue A-lines). This is the
specified tracking rule, which follows the arg-max of noise, and not M. The
tissue A-lines outside the lag range are counted, not bounded.

Mutants, coverage and other checks
----------------------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 227 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  mutants      2 of 2 items passed, 594 s

=====================================  ==================  ==================
figure                                 tb-8                tb-9
=====================================  ==================  ==================
mutants, all (bar 26 of 30)            26 of 30            26 of 30
mutants, control (bar 14 of 20)        16 of 20            16 of 20
lines / branches (bar 90%)             100% / 99.76%       100% / 99.76%
``rtl_simulation_s``                   10.18               11.65
corners run (wall time)                2.6 s               2.7 s
=====================================  ==================  ==================

``bench_cycles_per_aline`` is 1,040. The survivors are those of run tb-8 (13, 27, 28,
100, 107, 108 and 109), and the ``ref_sob_q`` mutant that the proofs call 21
is 20 in this draw. No mutant of the draw lies in the new M logic (the
reference compander, the per-buffer totals and means, or the copy at
pairing), so the M probes and the after-dark test are shown to fail only on
the RTL of 1c4a4ee. The branch left
uncovered is the saturated age at a window load (``octa_peak.sv`` line 210),
as before.

``tests/mutants/octa_track_scope.sv`` now wires the correlator as the top
does (no ``cur_start``, with ``ref_done``, ``ref_amp`` and
``ref_amp_valid``). Of the proofs that the change touches, survivor 21 (the
input stage, which gained the reference compander) is proved again in 2 s.
Survivor 100, at the correlator's scope, again ends in a counterexample
and stays a listed miss, now after 774 s instead of 12 s.

``scripts/reset_xcheck.sh`` fails on the RTL of 27bcc6d, and so does its
self-test, because Icarus does not compile line 419 of
``octa_correlator.sv``::

    rtl/octa_correlator.sv:419: syntax error
    rtl/octa_correlator.sv:419: error: Malformed statement
    reset_xcheck: 0 passed, 4 failed

With a copy of that file outside the repository that resets the three M
registers one by one, the check passes 4 of 4, and with the self-test's
broken differential unit as well it reports ``res_valid=x``. The RTL is
not ours to change, so the check stays failed until the RTL does.

Not checked
-----------

The engine runs at LAGS 14 only, so the other lag counts rest on the model
self-check. The after-dark B-scans with noise, and those at +3.4 and
-44.7, were not run on the engine.
Gate-level simulation was not run, because this build folder holds no
netlist of the new RTL. Survivors 13, 28, 107, 108 and 109 were not proved
again, since the change does not touch their scopes' logic.
