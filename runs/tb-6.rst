tb-6: bench for the far-shift and crossing mends, and the mutants on the new RTL
===============================================================================

Inputs: the RTL of commit 0ca393e (the lag sums over a common pixel range,
and the crossing launches qualified by the sender's reset), with the model,
vectors and bench of commits c926ca9, 97526ff, a4259a5 and 62a9419. Each
was run as ``signoff run signoff/octa.toml --only lock,design,bench,coverage,mutants``
(gatesim needs the layout, and runs in full-14's sign-off). The pre-mend
runs used copies of the tree outside the repository with the RTL files of
commit a1f8280's parent put back, one defect at a time.

Far shifts
----------

With the pre-mend correlator the engine agrees with the pre-mend model bit
for bit, and the new corners content fails on it::

    B-scan at 30.300 pixels, shift words: 30.0625 30.0000 30.0625 23.0000 16.0000 9.0000 2.0000 0.0625 0.1250 0.2500 0.0000 0.1250 0.0000 0.0625
    B-scan at -120.600 pixels, shift words: -120.5625 -115.0000 -109.0000 -103.0000 ... -43.0000

The model self-check with the pre-mend sum fails in every run::

    model self-check: pair 8 at 20 lags, shift 251.5000 found as 242.0000
    model self-check: pair 9 at 20 lags, shift -250.2500 found as -241.0000
    model self-check: B-scan 0 A-line 1 at 12 lags, shift 30.3000 found as 30.0000

On the mended RTL and model the worst error over all pairs and both
B-scans at LAGS 12 to 20 is 0.2375 pixel, and the engine's shift words are
30.06 to 30.19 and -120.56 to -120.75. Copies of the correlator with the
low end of the summed pixels one pixel early, or the high end one pixel
late, fail the end probes (``A-line 0 pixel 1 ... expected 0 0``).

Crossings
---------

On copies of the pre-mend ``octa_regs`` and ``octa_settings`` with the
launch guards added, the register guard fires in the resets, minreset and
``sweep_reg`` runs (``octa_regs.sv:159: Assertion failed``, in all 24
register resets of ``sweep_reg`` when let go on), and the status guard in
the start-up pixel reset of every run. With the guards let go on,
``sweep_pix`` reads ``ALINES`` as 0 inside 15 of its 25 pixel resets::

    MISMATCH at 261747.071 ns: read of address 09 gave 0000, expected the A-line count of the last microsecond (now 1)

In the register direction only the guard sees the fault in simulation
without delays: the pixel side takes a copy at most 36 ns after its launch,
before the first ``clk_reg`` edge of the reset could load the held data
again. Sign-off's mutant runs leave the assertions out, so a mutant of the
new qualifying flop in ``octa_regs`` would be seen only if it changed a
port; none is drawn.

Mutants
-------

=====================================  ===================  ===================
figure                                 bench of 5e6f950    bench of 62a9419
=====================================  ===================  ===================
mutants, all (bar 26 of 30)            25 of 30             26 of 30
mutants, control (bar 14 of 20)        16 of 20             17 of 20
lines / branches                       (pass)               99.77% / 99.27%
``rtl_simulation_s``                   6.9                  8.0
=====================================  ===================  ===================

The new RTL added two survivors to the draw. Survivor 2 loads window entry
9 from ``staged[25]`` instead of ``staged[9]``; only the first 14 pixels of
an A-line see the loaded window, and speckle barely notices. The window
load probes (corners run) send 16 one-pixel A-lines against a bright
reference with a weak marker in the window span, with steps from -7 to +6,
so that windows load at every offset; the mutant fails with ``A-line 67
pixel 23 ... expected 0 235``. Survivor 109 takes the CENTRE_INIT shadow
without a capture, so an aborted copy leaves a mixed word. The two-field
copy (``sweep_reg``) carries CENTRE_HI 30 and CENTRE_INIT 40 in one copy
against 10 and 63 in force, met by a reference with sob inside a register
reset or in each pixel cycle after the write; the legal centres are 10 and
30, and the mutant gives 40 (``A-line 28 shift word ... 528, expected
160``). The other survivors are those of run proof-2.

The survivor proofs (``make mutant_proofs`` at commit 93a7c1f, whose
self-test and survivor 100 patches follow the new ``octa_regs`` and
``octa_correlator``) give the verdicts of run proof-2 on the new RTL: the
self-test finds its counterexample, 21 and 27 (of commit 08d49f1's draw)
are proved, 28 is undecided after 930 s, and 13, 100, 107 and 108 fail at
their scopes, so the make ends with status 2 and those stay listed misses::

    survivor 21  PROVED         2s  scope octa_input, ABC dprove, limit 900s and 4 GB
    survivor 27  PROVED        26s  scope octa_peak, ABC dprove, limit 900s and 4 GB
    survivor 28  UNDECIDED    930s  scope octa_launch_scope, ABC dprove, limit 900s and 4 GB
    survivor 100 FAILED        11s  scope octa_correlator, ABC dprove, limit 900s and 4 GB

Gate-level simulation was not run here; it runs in run full-14's sign-off.
