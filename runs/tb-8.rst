tb-8: a third far-shift B-scan at +60.4 pixels
===============================================

Inputs: the RTL of commit 1ea3f60 (the mean-subtracted correlator) with
the vectors and bench of commits 0425b53 and 9c91856. The function checks
ran as ``signoff run signoff/octa.toml --only
lock,design,bench,coverage,mutants`` with four cores, on a machine that was
running other jobs.

What was added and why
----------------------

Subtracting M from the current amplitudes changed every lag score, so we
wanted one more far shift between the two the bench had (+30.3 and -120.6)
to show that far shifts are still measured. The speckle generator now
draws a third B-scan of 14 A-lines at +60.4 pixels after the first two, on
the same seed 2080. The data of the first two B-scans in ``scans_cur.hex``
and ``scans_ref.hex`` are byte for byte those of before (``cmp`` on the
leading 258,048 bytes after the headers), and only the count in the
headers changed.

The bench reads three speckle B-scans. The model self-check tracks +60.4 at
12 to 20 lags from centre 60 with M starting at 150, carrying the centre
and M as for the others, within 4/16 pixel. The corners run sends it back
to back on the engine (LAGS 14) from CENTRE_INIT 60, and every shift word
must lie within a pixel of +60.4. The self-check now prints the worst
error of each B-scan by lag count::

    model: B-scan at 30.300 pixels, worst error by lag count, 12: 0.1750 14: 0.1750 16: 0.1750 18: 0.1750 20: 0.1750
    model: B-scan at -120.600 pixels, worst error by lag count, 12: 0.1500 14: 0.1500 16: 0.1500 18: 0.1500 20: 0.1500
    model: B-scan at 60.400 pixels, worst error by lag count, 12: 0.1500 14: 0.1500 16: 0.1500 18: 0.1500 20: 0.1500
    model: 12 vector pairs and 3 B-scans of 14 A-lines at 12 to 20 lags, shifts found within 0.1875 pixel, identical A-lines fully correlated
    B-scan at 60.400 pixels, shift words: 60.2500 60.2500 60.2500 60.3125 60.2500 60.2500 60.2500 60.2500 60.2500 60.2500 60.3125 60.3125 60.2500 60.2500

==========  ==============  ===========  ==============
A-line      word (1/16)     pixels       error (pixel)
==========  ==============  ===========  ==============
0 to 2      964             60.2500      -0.15
3           965             60.3125      -0.09
4 to 9      964             60.2500      -0.15
10, 11      965             60.3125      -0.09
12, 13      964             60.2500      -0.15
==========  ==============  ===========  ==============

Both checks were seen to fail on a bad input. In a copy of the tree with
the third B-scan's truth written as +62.4 in ``scans.hex``, the self-check
fails at every lag count (``model self-check: B-scan 2 A-line 0 at 12
lags, shift 62.4000 found as 60.2500``, worst 2.15 pixels). With the
self-check also left out of that copy, the corners run reaches the engine
and fails all 14 A-lines (``B-scan at 62.400 pixels: A-line 0 shift word
60.2500 pixels``).

Results
-------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 290 s
    PASS  coverage     3 of 3 items passed, 293 s
    PASS  mutants      2 of 2 items passed, 508 s

=====================================  ==================  ==================
figure                                 tb-7                tb-8
=====================================  ==================  ==================
mutants, all (bar 26 of 30)            26 of 30            26 of 30
mutants, control (bar 14 of 20)        16 of 20            16 of 20
lines / branches (bar 90%)             100% / 99.76%       100% / 99.76%
``rtl_simulation_s``                   9.29                10.18
corners run (wall time)                1.8 s               2.6 s
=====================================  ==================  ==================

The survivors are those of run tb-7 (13, 21, 27, 28, 100, 107, 108 and
109), and ``bench_cycles_per_aline`` is 1,040. The bench time grew by the
extra B-scan in the corners run and in every run's self-check, and by the
load on the machine.

Not checked
-----------

The engine runs at LAGS 14 only, so +60.4 at LAGS 12, 16, 18 and 20 rests
on the model self-check. We did not run the +60.4 B-scan on RTL from before
the far-shift mend or the mean-subtracted correlator. Gate-level simulation
of the new bench on full-15's netlists was not run, because this build
folder holds no netlist. The mutant proofs were not run again, because the
RTL and the survivors did not change.
