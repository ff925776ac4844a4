Verification
============

The bench and the reference model were written from the specification, apart
from the RTL. The model (``model/octa_model_pkg.sv``) computes every
result of an A-line pair bit-exactly and follows the centre, staging,
window-load and pairing rules as a small state machine driven by A-line
events. The bench (``tb/octa_tb.sv``) drives both streams and the register
port, and checks every result pixel, every shift word, the result framing
and latencies, and every register read against it.

Bench runs
----------

==================  =============================================================================
run                 what it covers
==================  =============================================================================
``workload``        three B-scans from reset with c0, fly-backs, references at ages 1,036 and
                    1,044, status reads; prints ``FIGURE cycles_per_aline`` (seeds 1 and 10)
``resets``          each reset alone in mid-traffic after one and two writes, an access and an
                    A-line start in the first cycle after each reset ends
``minreset``        160 ns resets, register, pixel and both, at random points (seeds 3 and 11)
``sweep_reg``       ``rst_reg_n`` at 12 points across one settings copy
``sweep_pix``       ``rst_pix_n`` at 12 points across one settings copy
``framing``         short A-line, second sol, short gap, early sol, extra valid, broken,
                    missing and late references, with their status bits
``limits``          limits moved around the centre, clamped step, c0 during a B-scan, MODE,
                    lo above hi
``corners``         blank pairs, ties, end lags, centre at 255 and -256
``registers``       ID, read-back, unmapped addresses, W1C, fast host, c0 with ``clk_pix``
                    stopped
``boundaries``      B-scans back to back without fly-back, double writes during a copy, a pixel
                    reset in the cycle of a launch
==================  =============================================================================

The vectors in ``tests/cases/`` are speckle A-line pairs with known shifts,
written by ``tests/cases/make_alines.py``.

Reset and scan simulations
--------------------------

Two short Icarus simulations cover what sign-off does not measure: that no
output is unknown after reset, and that every scan chain shifts. Both use
the PDK's functional cell models and the SRAM model in ``model/``. A check
that cannot run (a missing netlist or chain list, a compile error) fails.

The reset check (``scripts/reset_xcheck.sh``) starts with every register
unknown, runs both clocks at their functional periods with ``scan_en`` and
``scan_mode`` low and every input idle, and holds both resets for 169 ns,
above the 160 ns minimum.

=====================================  ==================================================================
check                                  passes when
=====================================  ==================================================================
outputs at 0 during reset              every output but ``scan_out`` is 0 before the first clock edge
                                       and at every falling edge until release
outputs known and at 0 after reset     the same holds for 1,000 ``clk_pix`` cycles, starting 10 cycles
                                       of each clock after release
ID read                                ``reg_ack`` rises within 8 cycles with ``reg_rdata`` at 0x0C7A,
                                       and both are back at 0 after ``reg_req`` falls
outputs known and at 0 after the read  the same holds for 50 more ``clk_reg`` cycles
=====================================  ==================================================================

It runs on the RTL, or on a netlist given with ``--netlist``. The netlist
run is the one that counts, because in RTL an ``if`` on an unknown
condition still picks a branch. ``--self-test`` removes the reset of the
``res_valid`` register in a copy of the differential unit and passes only
if the check reports ``res_valid`` unknown.

The scan check (``scripts/scan_shift.sh``) writes a netlist from the
stitched database and shifts with ``scan_mode`` and ``scan_en`` high and
both clocks at 50 ns, with both resets asserted, because ``scan_mode`` must
keep them inactive. Each chain gets 16 alternating bits, a walking one, a
walking zero and a pseudo-random tail. Chain i of length N passes when
``scan_out[i]`` after t shifts equals bit t - N of its sequence and every
flop ends with the bit its place predicts. ``--self-test`` swaps two flops
of one chain, drops one from another and ties one scan input low, and
passes only if exactly those chains fail. ``make scan_shift`` runs it and
its self-test on the final netlist.

Both checks ran on the final netlist of run full-1: the scan check shifted all 8 chains
(865, 865, 865, 864, 865, 865, 864 and 128 flops) and the reset check
passed 4 of 4.

Mutants
-------

The sign-off draw catches 24 of 30 mutants over all modules (bar 26) and
19 of 20 in control logic (bar 14). Each survivor was run through the 12
bench runs and through directed scenarios (a pixel reset swept over the
cycles around a launch, a reset just after a reference with ``ref_sob``,
register writes swept across a pending copy, random minimum-length resets
in traffic), with the mutation applied by hand and the RTL assertions on.
Every result and register read-back matched the unmutated design, so no
test written from the specification can catch them. The reasons, survivor
by survivor:

=============================================  =================================================================
mutant                                         why no output changes under legal inputs
=============================================  =================================================================
``u_regs.copy_pending`` hold term inverted     A new copy starts as soon as the last one ends. Each copy is a
                                               snapshot of the register file, so a write still arrives within one
                                               round trip (about 8 register cycles), as it does when two writes
                                               come close together in the original.
REF0L port-0 write mask stuck at 0             It matters only if the differential unit reads REF0L in a cycle in
                                               which the reference stream writes it. Reads of the lo half end by
                                               ``ref_sol`` + 2,625 and of the hi half by + 3,137, and the next
                                               writes into the same halves start at + 3,097 and + 3,609.
``u_input.ref_sob_q`` without reset            It is read only together with ``ref_sol_q``, which is reset and loads
                                               at the same edges, and references are ignored until the first
                                               settings copy.
correlator clock gate test pin stuck at 1      With ``scan_en`` low every register behind the gate has its own
                                               load condition, which implies that the gate was already open, and the
                                               gate's enable reaches no port. In shift mode the pin is high in both.
``u_peak.pending_sob`` hold path inverted      It is loaded with a countdown of 23 and read 22 edges later, with no
                                               reload in between, so it has toggled an even number of times.
``u_peak.launch`` without reset                The countdown is reset, so ``launch`` falls at the first edge inside
                                               the reset, while every reader is still held by the same synchronized
                                               reset for two more edges.
=============================================  =================================================================

The sign-off's proofs of four of them reached their frame limit without a
result. They stand in ``signoff/pending``.
