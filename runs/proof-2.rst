proof-2: own proofs of the survivors on the gated macro clocks
==============================================================

Inputs: ``tests/mutants/`` as changed with this record, on the RTL of
commit 08d49f1, which gates each macro port's clock with its chip select
(unchanged since). Sign-off's mutants check on that RTL catches 26 of 30
over all modules and 17 of 20 in control logic, which meets both bars, and
leaves the seven survivors below. Each proof ran single-threaded under
``timeout`` and 4 GB with ``PROOF_SECONDS=1800``, at most two at a time,
into a build folder outside the repository.

=========  ===============  =================================================
survivor   in release 1.1   mutation
=========  ===============  =================================================
13         12               REF0L, ``port0_write`` stuck at 0 in ``~port0_write``
21         20               ``u_input.ref_sob_q`` never reset
27         26               ``u_peak.pending_sob`` inverted in its hold path
28         27               ``u_peak.launch`` never reset
100        100 (control)    first term of ``slide_allowed`` inverted
107        -                CUR1L, ``macro_csb0`` stuck at 0 in the port-0 gate enable
108        -                REF1H, ``macro_csb1`` stuck at 0 in the port-1 gate enable
=========  ===============  =================================================

Release 1.1's survivor 23 (the correlator gate's test pin) is no longer
drawn, and its patch was removed. The four patches that carried over apply
to the present RTL without offset. The patches of 107 and 108 add a
parameter to ``octa_sram`` and ``octa_aline_buffer`` that holds one gate
open, set only at the drawn instance, and the scope of one A-line buffer
sets it through the mutated copy's parameters.

::

    survivor 13  FAILED         3s  scope octa_memories, ABC dprove, limit 1800s and 4 GB
    survivor 21  PROVED         3s  scope octa_input, ABC dprove, limit 1800s and 4 GB
    survivor 27  PROVED        29s  scope octa_peak, ABC dprove, limit 1800s and 4 GB
    survivor 28  UNDECIDED   1838s  scope octa_launch_scope, ABC dprove, limit 1800s and 4 GB
    survivor 100 FAILED        14s  scope octa_correlator, ABC dprove, limit 1800s and 4 GB
    survivor 107 FAILED         1s  scope octa_aline_buffer, ABC dprove, limit 1800s and 4 GB
    survivor 108 FAILED         1s  scope octa_aline_buffer, ABC dprove, limit 1800s and 4 GB
    self-test passed: survivor 0 gives a counterexample       (frame 3, scope octa_regs)

The start state was wrong at scopes with clock steps. The first run of
100 gave a counterexample in frame 1 in which only ``sums`` differed,
before any input had acted. ``bind_environment.py`` gave the mutated copy
the original's register values through a multiplexer on the register
output in the first step only, and ``clk2fflogic`` then held each
register's own free start value until its first edge. A gated register
whose gate is closed at the first edge therefore started from a state of
its own. A comment-only patch at the correlator's scope failed in the same
way after 13 s. Registers without reset are now built in the script the way
``clk2fflogic`` builds them, but holding the shared value, and the
comment-only patch is proved in 38 s. Registers with reset are left as they
were, because the reset is asserted in both copies over the first cycle.
The fault could only add false counterexamples, and only at clock-step
scopes, where proof-1 had no proved verdict. Proof-1's counterexample for 23 at the correlator's scope
came from a clock-step run and was not repeated, because 23 is no longer
drawn.

Survivors 21 and 27 are proved at their own module's scope, as 20 and 26
were in proof-1. Survivor 13 fails at the A-line buffers' scope with a read
and a write of REF0L in the first cycle after reset, as 12 did. The claim
rests on the framing and the read schedule, which would need the input
stage, the peak tracker and the differential unit over about 1,000 cycles.
Survivor 28's scope has 18,199 latches with one step per clock phase, and
``dprove`` had no verdict at the limit.

Survivor 100 fails at the correlator's scope in frame 9, on a free input
order. A window is loaded in the first cycle after reset with no reference
word written (``written`` 0, ``window_latest`` 1), so the RTL holds the
slide-in reader at position 0 while the mutant reads it. In the chip a
window is loaded only after staging has read the top of its span, which
waits on the same write progress, and the reader runs at most eight
positions ahead of the first shift, so it never reaches an unwritten word of
a complete reference. The mutant does change the read timing for legal
input, though. After a fly-back with a centre below -LAGS/2 the reader's
first positions are negative, and the mutant holds each of them until
``written`` passes its low ten bits, near the end of the reference, where
the RTL fills its queue with zero codes at once. Its reads of pixel 0
onwards then come later than the RTL's, which every scope with the read
requests as outputs shows. By a count of the RTL's latencies the queue
still holds its first code before the first shift, but only by a few cycles
at the earliest pairing (1,036 cycles), and no run checks that.

Survivors 107 and 108 fail at one A-line buffer's scope in the first rising
edge, when the mutant's macro clock pin rises and the RTL's does not. The
macro is cut out of every scope, so its clock pin is a scope output, and no
scope of this kind can decide a mutant that changes only the activity at
that pin. The claim rests on the macro itself. A deselected port ignores its
clock edge, and the outputs, which the kit's simulation model sets unknown
after every edge, are used only in the cycle that ``port0_read_q`` or
``port1_read_q`` marks, three cycles after a read request. That is
release 1.1's clocking, which the bench passed.

To see whether a scope with the macro inside could decide 107, a copy of
the script outside the repository put a formal rewrite of the kit's
simulation model in place of the mutated macro (CUR1L), with CUR1H still cut
out. The model registers its inputs at the rising edge, writes and reads at
the falling edge, and gives a free word in every step from a rising edge
until the next read. With ``scan_mode`` free it failed in frame 9 after
63 s. ``scan_mode`` is raised for the one cycle in which a read request
reaches the macro, which deselects it, so in the cycle that
``port0_read_q`` marks the RTL returns the word held from before and the
mutant a free word. With ``scan_mode`` tied to 0, as in functional mode,
the model has 67,686 latches and ``dprove`` had no verdict after 1,856 s.
A model of both macros of the buffer ran out of 4 GB while writing the
AIGER model (1.87 million cells).

A first run of 28 was made while the script was being edited, and bash
stopped with a syntax error after its verdict line (UNDECIDED, 1,834 s). It
was run again with the final script, as were all the others. Not checked:
100 at the scope of the input stage, correlator and peak tracker, and its
queue margin; 13 with the framing in scope; 28 beyond 1,800 s; 107 and 108
with the macro in scope in functional mode.
