tb-9: bench for M taken from the A-line's own reference
=======================================================

Inputs: the RTL of commit 438a64a, in which M is the integer mean of the
companded amplitudes of the A-line's own reference (commit 27bcc6d, with
the reset of the three M registers written as a loop so that Icarus reads
it), with the vectors, model and bench of commits 8c9f1de to the one that
records this run. The function checks ran as ``signoff run
signoff/octa.toml --only lock,design,bench,coverage,mutants`` with four
cores, on a machine that was also running a layout. The pre-mend runs
built copies of the bench against ``rtl/`` of commit 1c4a4ee, unpacked
outside the repository.

Cause and fix
-------------

With M taken from the last complete current A-line, the first tissue A-line
after a dark one (blank, or noise alone) was correlated with M near 0. Its
sums kept the slope of the tissue's mean profile, and the arg-max could run
to the shallow end lag. The RTL now keeps a mean per reference buffer. The
model's ``correlate_and_track`` takes M from the reference it correlates
against, and its A-line state machine no longer carries M, so the bench
computes every expected result with the new rule. All twelve runs pass on
438a64a.

The new vectors (``dark*.hex``, seed 4160) are twelve B-scans of two dark
A-lines and eight fading-tissue A-lines, at -6.5, +3.4 and -44.7 pixels,
with blank or noise (deviation 3) dark A-lines and CENTRE_INIT at the
rounded shift plus or minus 3. The earlier vectors are byte for byte those
of before (``cmp`` on all twelve files).

The B-scan starts at the first tissue A-line
--------------------------------------------

The first bench of this run modelled the B-scan's start on the wrong
A-line. Its self-check started each after-dark B-scan at CENTRE_INIT on
the first dark A-line and let the noise step the centre, so four of the
six noise B-scans reached their tissue with the true shift outside the lag
range. Those tissue A-lines were then exempted from the bound and only
counted (12, 2, 2, 2 and 1 at 12 to 20 lags). Its engine test put the sob
on the first blank A-line. The case to be tested puts ``cur_sob`` and
``ref_sob`` on the first tissue A-line, whose window load sets the centre to
clamp(c0), so the dark A-lines end the B-scan before and what they did to
the centre does not matter.

The bench now follows that arrangement:

- The self-check starts each B-scan at CENTRE_INIT, clamped, on the first
  tissue A-line and runs its eight tissue A-lines at 12, 14, 16, 18 and 20
  lags. Every shift word and every next centre must lie within one pixel of
  the true shift, without exemption. The check of each tissue A-line as
  the first after blank ones, from the rounded shift plus and minus 3, is
  kept.
- The boundaries run sends its 32 B-scans at -6.5 pixels from CENTRE_INIT
  -10 with the sob on the tissue A-line. The two blank A-lines after it end
  the B-scan and must give whole-pixel words within a pixel of -6.5, so
  the centre stays on the tissue. The first two, after the pixel reset,
  must give -160.
- The limits run ends with the twelve after-dark B-scans back to back,
  120 A-lines at LAGS 14, each reference exactly 1,040 cycles ahead of its
  A-line. The sob is on the first tissue A-line of each B-scan, and
  CENTRE_INIT of the next B-scan is written during its third tissue
  A-line. Every tissue shift word must lie within a pixel of the truth.

Engine results on 438a64a, from the function run's logs::

    after-dark B-scan 1 at -6.500 pixels, noise 0.0, CENTRE_INIT -10, tissue shift words: -6.5625 -6.5625 -6.3750 -6.5625 -6.6250 -6.5625 -6.5625 -6.3750
    after-dark B-scan 3 at -6.500 pixels, noise 3.0, CENTRE_INIT -10, tissue shift words: -6.3750 -6.4375 -6.5625 -6.3750 -6.7500 -6.5625 -6.6250 -6.6250
    after-dark B-scan 7 at 3.400 pixels, noise 3.0, CENTRE_INIT 0, tissue shift words: 3.0625 3.0625 3.0625 3.0625 3.0625 3.0625 3.0625 3.0000
    after-dark B-scan 11 at -44.700 pixels, noise 3.0, CENTRE_INIT -48, tissue shift words: -45.0000 -45.0000 -45.0000 -45.0000 -45.0000 -45.0000 -45.0000 -45.0000

==================  ==============================  =====================
B-scans             tissue shift words (pixel)      worst error (pixel)
==================  ==============================  =====================
-6.5, four          -6.75 to -6.31                  0.25
+3.4, four          3.00 to 3.06                    0.40
-44.7, four         -45.00                          0.30
boundaries, 32      -6.69 to -6.31                  0.19
==================  ==============================  =====================

Fail before, pass after
-----------------------

With the committed bench, the RTL of 1c4a4ee fails boundaries at the first
tissue A-line (``A-line 2 pixel 0 (cycle 4695): decorrelation 8 amplitude
197, expected 0 196``) and corners at the fading-tissue B-scan, before the
new tests are reached. In a copy of the bench without the comparison with
the model, without the self-check and without the stop after the first
failures, the boundaries run fails on 8 of 32 tissue A-lines and on the
16 blank A-lines after them (24 mismatches, then the SHIFT register read)::

    MISMATCH at 1231225.351 ns: after-dark B-scans: tissue A-line 3 shift word -17.0000 pixels, true shift -6.500
    MISMATCH at 1231225.351 ns: after-dark B-scans: blank A-line 12 shift word -17.0000 pixels, the centre left the tissue at -6.500
    after blank A-lines at -6.500 pixels from CENTRE_INIT -10, tissue shift words: -6.6875 -6.6875 -6.4375 -17.0000 -17.0000 -17.0000 -17.0000 -6.6250 -6.6250 -16.3750 -6.4375 -6.6250 -6.7500 -6.6875 -6.6250 -6.4375 -6.6250 -6.3750 -6.5625 -6.5625 -6.6250 -6.6250 -17.0000 -6.5625 -6.4375 -6.6250 -6.6250 -6.5625 -17.0000 -6.5625 -15.9375 -6.6875

On 438a64a the same copy passes boundaries with the 32 words between -6.69
and -6.31.

The back-to-back after-dark B-scans of the limits run do not fail on
1c4a4ee by their own bound. In the same copy every tissue word lies within
a pixel of the truth there too (-6.69 to -6.31, 3.00 to 3.13 and -45.00),
because only the first tissue A-line of each B-scan sees M of a dark
A-line and none of the twelve runs away. They fail only in the comparison
with the model. In a copy that keeps the comparison and runs this test
alone, 17 of the 120 A-lines differ from the model (11,688 mismatches),
the first at the first tissue A-line::

    MISMATCH at 56416.177 ns: A-line 2 pixel 0 (cycle 4695): decorrelation 8 amplitude 197, expected 0 196
    A-line 2 shift word (cycle 5719): -107, expected -106
    A-line 21 shift word (cycle 25479): -253, expected 65

The tissue words differ by 1/16 or 2/16 pixel, the words of the noise
A-lines by up to 20 pixels.

The M probes, in the copy without the comparison, fail every part on
1c4a4ee (first bench of this run, unchanged since):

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

Worst error in pixels by lag count, from the function run's log. The
fading-tissue and after-dark bounds are one pixel for the shift word and
the next centre, the others 4/16. No A-line misses its bound.

==================================  ======  ======  ======  ======  ======
vectors                             12      14      16      18      20
==================================  ======  ======  ======  ======  ======
pairs and speckle B-scans           0.1750  0.1750  0.1750  0.1750  0.1750
fading tissue                       0.3375  0.4000  0.4000  0.4000  0.4000
after-dark B-scans, from the sob    0.4000  0.4000  0.4000  0.4000  0.4000
after-dark, each first after blank  0.4000  0.4000  0.4000  0.4000  0.4000
with M 0 (old rule, copy)           9.50    10.50   11.50   12.50   13.50
fraction sweep                      0.1875  0.1875                  0.1875
==================================  ======  ======  ======  ======  ======

The next centre stays within 0.5 pixel of the true shift in every
after-dark case. In a copy of the first bench with M 0 for the tissue
A-lines taken as the first after blank ones, the self-check fails (116
mismatches, the first ``tissue A-line 2 of after-dark B-scan 0 (-6.500
pixels) first after blank ones from -10 at 18 lags, shift -6.5000 found as
-19.0000``). The B-scans from the sob do not show the old rule on these
vectors. In a copy in which their A-lines take M of the previous current
A-line (the second dark one for the first tissue A-line), their worst
error is again 0.4000 at every lag count.

Mutants, coverage and other checks
----------------------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 266 s
    PASS  mutants      2 of 2 items passed, 480 s

=====================================  ==============  ===================  ==================
figure                                 tb-8            tb-9, first bench,   tb-9, 438a64a
                                                       27bcc6d
=====================================  ==============  ===================  ==================
mutants, all (bar 26 of 30)            26 of 30        26 of 30             26 of 30
mutants, control (bar 14 of 20)        16 of 20        16 of 20             16 of 20
lines / branches (bar 90%)             100% / 99.76%   100% / 99.76%        100% / 99.76%
``rtl_simulation_s``                   10.18           11.65                16.38
longest run (wall time)                corners 2.6 s   corners 2.7 s        boundaries 3.0 s
=====================================  ==============  ===================  ==================

``bench_cycles_per_aline`` is 1,040. The survivors are those of run tb-8
(13, 27, 28, 100, 107, 108 and 109), and the ``ref_sob_q`` mutant that the
proofs call 21 is 20 in this draw. No mutant of the draw lies in the new M
logic (the reference compander, the per-buffer totals and means, or the
copy at pairing), so the M probes and the after-dark tests are shown to
fail only on the RTL of 1c4a4ee. The branch left uncovered is the
saturated age at a window load (``octa_peak.sv`` line 210), as before. The
limits run grew from 409 us to about 1.95 ms of simulated time, under the
bench's 2.5 ms watchdog.

``tests/mutants/octa_track_scope.sv`` now wires the correlator as the top
does (no ``cur_start``, with ``ref_done``, ``ref_amp`` and
``ref_amp_valid``). Of the proofs that the change touches, survivor 21 (the
input stage, which gained the reference compander) is proved again in 2 s
on 27bcc6d. Survivor 100, at the correlator's scope, again ends in a
counterexample and stays a listed miss, now after 774 s instead of 12 s.

``scripts/reset_xcheck.sh`` did not compile the RTL of 27bcc6d (Icarus
rejected the ``'{default: '0}`` reset of the M registers at
``octa_correlator.sv`` line 419). On 438a64a it passes, and its self-test
sees the unknown ``res_valid``::

    reset_xcheck: 4 passed, 0 failed
    FAIL outputs known and at 0 after reset: 1000 clk_pix samples bad, first at 671.1 ns: res_data=0000 res_valid=x res_sol=0 res_sob=0 res_shift=x
    reset_xcheck --self-test: PASS, the unknown res_valid of the broken copy was seen

Not checked
-----------

The engine runs at LAGS 14 only, so the other lag counts rest on the model
self-check. The after-dark B-scans as generated do not excite the earlier
rule's fault, on the engine or in the self-check, so the fault is caught
there only by the comparison with the model. The directed boundaries test
and the self-check of each tissue A-line as the first after blank ones are
the checks that fail on it by their own bounds. Gate-level simulation was
not run, because this build folder holds no netlist of the new RTL. The
mutant proofs were not run again on 438a64a, whose change is a reset
written as a loop with the same netlist. Survivors 13, 28, 107, 108 and
109 were not proved again, since the change does not touch their scopes'
logic.
