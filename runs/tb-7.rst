tb-7: bench for the mean-subtracted correlator, and the mutants on its RTL
===========================================================================

Inputs: the RTL of commit 1ea3f60, in which each current amplitude less M,
the integer mean of the last complete current A-line (150 after the pixel
reset), enters the lag sums, with the vectors, model and bench of commits
fd33386 to 82d4875. The function checks ran as
``signoff run signoff/octa.toml --only lock,design,bench,coverage,mutants``
(gatesim needs the layout and was not run). The pre-mend runs used copies
of the tree outside the repository with ``rtl/`` of commit 4b72cd6.

Cause and fix
-------------

Tissue that fills the A-line from pixel 0 and fades with depth pulled the
arg-max to the shallow end lag, because with raw amplitude products every
lag score carries the slope of the mean profile, and the tracked centre ran
away by 7 pixels a line. The RTL now subtracts M before the products. The
model's correlator takes M, and its A-line state machine keeps M across
resets, broken A-lines and A-lines without a reference. The bench takes M
for every A-line at its ``cur_sol``. With it all twelve runs pass again on
the new RTL, where before they failed on result pixels.

The new vectors are six B-scans of fading tissue (16 A-lines at -1.5
pixels, 12 each at +0.75, +3.3, -6.2, +45.6 and -150.3) and a fraction
sweep with grains. The first seed tried, 3120, gave a -1.5 B-scan that
stayed on its shift under raw products at 12 to 16 lags, and a numpy
estimate put the chance of a runaway within 16 such A-lines at 14 lags near
0.6. Seed 3127, whose B-scan runs away at every lag count, is the one
committed.

The corners run starts with the -1.5 B-scan on the engine, framed as a
back-to-back B-scan from CENTRE_INIT -2, and every shift word must lie
within a pixel of -1.5. On the old RTL, with the raw-product model in the
copy and the self-check left out so that the run reaches the test, the
engine agrees with the model bit for bit and the test fails::

    MISMATCH at 231244.551 ns: fading tissue at -1.500 pixels: A-line 3 shift word -9.0000 pixels
    fading tissue at -1.500 pixels, shift words: -1.6250 -1.7500 -1.6250 -9.0000 -16.0000 -23.0000 -30.0000 -37.0000 -44.0000 -51.0000 -56.0625 -52.9375 -49.7500 -57.0000 -63.1250 -70.0000

With the new model the old RTL fails every run on the first A-line's
result pixels (``A-line 0 pixel 0 (cycle 2615): decorrelation 8 amplitude
205, expected 0 200`` in corners), before the test is reached.

====  ===============  ===============
m     4b72cd6          1ea3f60
====  ===============  ===============
0     -1.6250          -1.4375
1     -1.7500          -1.6250
2     -1.6250          -1.5625
3     -9.0000          -1.5625
4     -16.0000         -1.4375
5     -23.0000         -1.6250
6     -30.0000         -1.6250
7     -37.0000         -1.5625
8     -44.0000         -1.4375
9     -51.0000         -1.5625
10    -56.0625         -1.5625
11    -52.9375         -1.6250
12    -49.7500         -1.4375
13    -57.0000         -1.4375
14    -63.1250         -1.3750
15    -70.0000         -1.5625
====  ===============  ===============

The M probes read M from a one-pixel probe's fraction. On the new RTL they
give -188/16 after a level A-line without a reference and a broken blank
one (M 130), and -186/16 after a pixel reset (M 150). On the old RTL
(raw-product model, self-check and tissue test left out) the first gives
``M after a broken A-line: 1 shift words, the first -192/16, expected
-188/16 (M 130)``.

Model self-check
----------------

Worst shift error in pixels at each lag count. The fading-tissue bound is
one pixel for each shift word and each next centre, the others 4/16.

==========================  ======  ======  ======  ======  ======
vectors                     12      14      16      18      20
==========================  ======  ======  ======  ======  ======
fading tissue, with M       0.4000  0.4000  0.4000  0.4000  0.4000
fading tissue, raw          6.50    68.50   86.31   103.75  107.50
pairs and speckle B-scans   0.1875  0.1875  0.1875  0.1875  0.1875
fraction sweep, with M      0.1875  0.1875                  0.1875
==========================  ======  ======  ======  ======  ======

The next centre stays within 0.5 pixel of the true shift at every lag count
with M. The worst figure comes from the +45.6 B-scan (46.0 once). On white
speckle the fit finds little fraction, so +0.75, +3.3 and -6.2 read as 1.0,
3.0 and -6.0. With raw products in a copy of the model, the self-check of
the workload run fails::

    MISMATCH at 0.000 ns: model self-check: fading tissue at -1.500, A-line 3 at 14 lags, shift -1.5000 found as -9.0000

Mutants and coverage
--------------------

The first function run took the bench of commit c7e0ead, the second that
of commit 4329de9, which resets the limits and c0 after the tissue B-scan
and adds three impulse A-lines for the warp phases that M had moved off::

    PASS  bench        16 of 16 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  mutants      2 of 2 items passed, 476 s
            note: survivor 108 (control): rtl/octa_peak.sv:475: u_peak.phase[4] inverted as the condition of 'slope_negative <= slope[27];', in the logic of u_peak.slope_negative

=====================================  ==================  ==================
figure                                 bench of c7e0ead    bench of 4329de9
=====================================  ==================  ==================
mutants, all (bar 26 of 30)            26 of 30            26 of 30
mutants, control (bar 14 of 20)        16 of 20            16 of 20
lines / branches                       99.66% / 99.04%     100% / 99.76%
``rtl_simulation_s``                   9.39                9.29
=====================================  ==================  ==================

Tb-6 caught 17 of 20 in control logic. The new RTL's draw adds survivor 108,
whose sign register differs for one cycle that nothing reads, and
``tests/mutants/prove.sh`` proves it at the peak tracker's scope. The
REF1H port-1 gate, 108 in runs proof-2 and tb-6, is now 109. The proof
scopes had to follow the correlator's new ``cur_start`` port and 27-bit
sums. ``make mutant_proofs`` (16 min 54 s) gives the earlier verdicts::

    survivor 21  PROVED         2s  scope octa_input, ABC dprove, limit 900s and 4 GB
    survivor 27  PROVED        20s  scope octa_peak, ABC dprove, limit 900s and 4 GB
    survivor 28  UNDECIDED    924s  scope octa_launch_scope, ABC dprove, limit 900s and 4 GB
    survivor 108 PROVED        44s  scope octa_peak, ABC dprove, limit 900s and 4 GB

13, 100, 107 and 109 fail at their scopes as before, so the make ends with
status 2 and those four and 28 stay listed misses. The self-test finds its
counterexample. ``scripts/reset_xcheck.sh`` passes 4 of 4 on the RTL, and
its self-test sees the unknown ``res_valid``.

Not checked
-----------

Gate-level simulation and the netlist reset check need the new layout and
were not run. The engine runs at LAGS 14 only, so LAGS 12, 16, 18 and 20
rest on the model self-check. The bench times come from a machine that was
also running a layout.
