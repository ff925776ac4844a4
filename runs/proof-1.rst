proof-1: own proofs of the five mutant survivors
================================================

Inputs: ``tests/mutants/prove.sh`` as in commit f1d7ae2 on the RTL of
release 1.0, one proof after the other, each under ``timeout`` and 4 GB,
with ``PROOF_SECONDS=1800``; the self-test ran at the default 900 s.

::

    survivor 12  FAILED         3s  scope octa_memories, ABC dprove, limit 1800s and 4 GB
    survivor 20  PROVED         4s  scope octa_input, ABC dprove, limit 1800s and 4 GB
    survivor 23  UNDECIDED   1820s  scope octa_track_scope, ABC dprove, limit 1800s and 4 GB
    survivor 26  PROVED        28s  scope octa_peak, ABC dprove, limit 1800s and 4 GB
    survivor 27  UNDECIDED   1837s  scope octa_launch_scope, ABC dprove, limit 1800s and 4 GB
    self-test passed: survivor 0 gives a counterexample       (frame 3, scope octa_regs)

Survivors 20 and 26 are proved at their own module's scope, with free
inputs and any reset sequence after the first cycle, so no output of the
block changes. Survivor 12's counterexample has a read and a write of REF0L
in the first cycle after reset, which the scope's free inputs allow and the
framing does not. Proving the framing argument would take the input stage,
the peak tracker and the differential unit over about a thousand cycles,
which was not tried beyond a first model with a functional SRAM that
reached the 4 GB limit. Survivor 23 fails at the correlator's own scope
(``correlate`` and ``cur_amp_valid`` in the same first cycle after reset)
and stays undecided at the scope that includes the input stage. Survivor
27's scope has 18,253 latches with one step per clock phase, and signal
correspondence was still refining at the limit.

The verdict check first matched only the lower-case "not equivalent" of
``dprove``, which can also print it in capitals. It now ignores case, and
12, 20, 26 and the self-test were run again with it; 23 and 27 ended at
their limit, which the change does not touch. The check for a survivor
number that the script does not know was added after these runs, and a
test with number 99 ends with status 2. A run at the correlator's scope
for 23 was made with a copy of the script outside the repository; it
gave the counterexample described above after 169 s.
