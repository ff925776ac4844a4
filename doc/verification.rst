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
``resets``          each reset alone in mid-traffic after one and two writes, a register reset
                    while ``reg_ack`` is up with read data, an access and an A-line start in the
                    first cycle after each reset ends
``minreset``        160 ns resets, register, pixel and both, at random points (seeds 3 and 11)
``sweep_reg``       ``rst_reg_n`` at 12 points across one settings copy
``sweep_pix``       ``rst_pix_n`` at 12 points across one settings copy
``framing``         short A-line, second sol, short gap, early sol, extra valid, broken,
                    missing and late references, with their status bits, and three references at
                    the shortest spacing after a paired one
``limits``          limits moved around the centre, clamped step, c0 during a B-scan, MODE,
                    lo above hi
``corners``         compander probes, blank pairs, ties, end lags, centre at 255 and -256
``registers``       ID, read-back, unmapped addresses, W1C, fast host, c0 with ``clk_pix``
                    stopped, the 1 us bound of a settings write and the bound of a write to a
                    quiet port (see below)
``boundaries``      B-scans back to back without fly-back, two consecutive A-lines with sob,
                    double writes during a copy, a pixel reset in the cycle of a launch
==================  =============================================================================

The twelve runs took 11.6 s together in run full-11 (9.4 s in run tb-5,
before the quiet-port passes), against the 40 s that sign-off allows for
all of them.

The vectors in ``tests/cases/`` are speckle A-line pairs with known shifts,
written by ``tests/cases/make_alines.py``.

Every output is checked in every cycle, not only while something is present.
The result port is compared with the model at each falling edge of
``clk_pix`` from the first one after the reset has acted, and must be 0
whenever no pixel or shift word is due, through both resets and the cycles
after them. ``reg_ack`` follows the handshake model and ``reg_rdata`` must
be 0 whenever ``reg_ack`` is low, at each falling edge of ``clk_reg``.
Because both resets act asynchronously, the bench also looks at both ports
0.2 ns after every reset edge that it makes, before any clock edge could
clear them. ``scan_out`` is not checked, because the chains are stitched
after placement and the specification gives no functional value for it.

The compander probes cover the law of the current stream's compander bit by
bit. For each bit k of min(\|I\|, \|Q\|) >> 1 (k = 0 to 14) a one-line
B-scan carries a probe pixel with \|I\| = \|Q\| = 2^(k+1) at pixel 520
and a ruler pixel one code step below it at pixel 500. The reference
matches the ruler at lag 0 and the probe at lag +2, so the shift word is
+2 pixels (32) only while the probe's code is exact. A probe that loses bit
k falls to or below the ruler's code, and lag 0 wins (a tie goes to the lag
nearest 0). The model is checked to give 32 on every probe before the run
starts. The speckle vectors alone did not catch bit 4 stuck at 0 (run
tb-2).

The settings bound is checked where it is tightest. A CENTRE_INIT write is
followed by a reference with sob in the second cycle after 1 us from its
``reg_ack``, and that reference's A-line must show the new centre. The
first pass has the write alone. Each of nine more passes puts a first write
to CENTRE_INIT with the other value 0 to 8 register cycles ahead of it, so
that the second write is acknowledged in another phase of the first one's
copy and must wait for it. Eight last passes do the same from the fast host
of ``reg_burst``, so that the second write can be taken in the cycle after
the first one's copy was launched, the longest wait the RTL allows. In hand
runs of a copy of the bench with the bound as a plusarg (run tb-5), the RTL
passes from 140 ns on the first ten passes and from 220 ns on the fast
host's. Eight more passes write to a quiet port, each a register cycle
later in phase, and hold the write to two cycles of ``clk_reg`` and four of
``clk_pix`` (128 ns), with the reference planned in the cycle the write is
taken.

The references at the shortest spacing put the fourth one's first write
472 cycles after the differential unit's last read of that half of the same
buffer, which is the least that legal framing allows (497 in the workload).
The RTL assertion on port 0 watches it. The margin was read by a monitor
bound into a copy of the bench, since the bench itself must not look inside
the design.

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

Both checks ran on the final netlists of A and B in run full-11 (release
1.1): the scan check shifted all 8 chains (875, six of 874 and 128 flops)
and the reset check passed 4 of 4 on each.

Mutants
-------

Sign-off's mutants check catches 25 of 30 mutants over all modules on this
bench, against a bar of 26, and 19 of 20 in control logic (bar 14), in run
mut-11 (``signoff run --only mutants`` on the bench of commit b09f950). The
mutant runs simulate the design as Yosys writes it, without the RTL
assertions, start every register at 1 (``+verilator+rand+reset+1``) and
stop a run after 17 s of CPU time.

The ``copy_pending`` mutant, a survivor up to release 1.0, is caught by the
registers run. With its hold term ``copy_pending & ~launch`` inverted,
``copy_pending`` is set again at every launch and toggles while a copy is
under way, so copies follow each other without a break and every write
waits for the copy under way, up to one round trip of the handshake (six to
seven cycles of ``clk_reg``). The interface specification's 1 us covers
that wait. It now also bounds a write to a quiet port, at two cycles of
``clk_reg`` and four of ``clk_pix`` after its ``reg_ack`` rises, because a
host can then set up a B-scan that late. The settings bound check ends with
eight such writes, each one register cycle later in phase than the last and
seen by a reference with sob two pixel cycles past the bound. The mutant
fails the third of them (A-line 22 of the registers run), and the RTL passes
all twelve runs, also on both netlists (sign-off's gatesim, 24 of 24, on
run full-10's netlists with this bench). In a copy of the bench with the
bound at 240 ns the mutant passes, and a bound under 128 ns cannot be
tested, because the bench then plans the reference too late.

Sign-off's proofs of the release-1.0 survivors were read in run full-10 and
again in mut-11. Its bounded equivalence proof (``dprove`` with a frame
limit of 2, under ``prlimit --cpu=20``) stopped at its frame limit after
0.01 s on survivors 26 and 27 in full-10 and left an empty log on the
others, and on all five in full-11.
Its set-aside analysis (``pdr`` under ``prlimit --cpu=15``) found a
counterexample in frame 18 for ``copy_pending`` and was cut off after 7 to
13 s on the other five. Sign-off removes its models after the run, so that
counterexample could not be replayed. The same 15 s limit stood in a copy
of the configuration with ``patience = 40`` (run mut-11p), although
patience scales every tool's time-out elsewhere, so sign-off's analysis
cannot decide these five, and the README's open items hold a ``tool:`` row.

``tests/mutants/prove.sh`` (``make mutant_proofs``) stands in. It applies
each survivor's mutation to a copy of the RTL as a patch and proves with
ABC's ``dprove`` that the outputs of a scope never differ from the
original's, with both copies on the same free inputs, the reset asserted in
the first cycle and free after that, and every register but the mutated one
starting from a common free state. No input is constrained, so a proof at a
scope holds at the top. Each proof runs under a time limit and 4 GB. Its
self-test runs the ``copy_pending`` mutation at the register file's scope
and passes only on a counterexample, which comes in frame 3.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - survivor, as drawn
     - what it changes
     - why no test at the ports sees it
     - own proof (run proof-1)
   * - 12: REF0L, ``port0_write`` stuck at 0 in ``~port0_write``
     - A port-0 read of REF0L in the cycle of a write to it is no longer
       suppressed. The write mask is not involved (``wmask0`` is tied high).
     - A read and a write of one macro never meet, for any input. The
       differential unit reads reference pixel x in cycle k + 1,070 + x,
       where k is the cycle of the A-line's ``cur_sol``. The next reference
       in that buffer is the third one accepted after the paired one, so
       with 1,032 cycles between accepted references and the paired one at
       most 1,044 cycles before k, each half is written at least 472 cycles
       after its last read. The framing run sends a reference at exactly
       that spacing.
     - Fails at the A-line buffers' scope in 3 s: with free inputs a read
       and a write meet in the first cycle. The claim rests on the framing
       and the read schedule, which would need the input stage, the peak
       tracker and the differential unit over about 1,000 cycles. Listed
       miss.
   * - 20: ``u_input.ref_sob_q`` without reset
     - The register keeps loading ``ref_sob`` while the pixel domain is in
       reset.
     - The framing reads it only together with ``ref_sol_q``, which is
       reset. Both load at the same edges, so they differ only inside the
       reset, while ``ref_sol_q`` is 0.
     - Proved at the input stage's scope in 3 to 4 s.
   * - 23: correlator clock gate, test pin stuck at 1
     - The gated clock of the window, the staging register, the products
       and the sums runs in every cycle.
     - The gate opens a cycle after the unit becomes busy, and the load
       condition of every gated register implies that it was busy in the
       cycle before. The products load at every gated edge, but the sums
       take them only under ``product_valid``, whose edges were open in the
       RTL too, so only power changes. At the ports the test pin is
       ``scan_en``, which is 0 in functional mode.
     - Undecided after 1,820 s at the scope of the input stage, correlator
       and peak tracker (PDR at frame 48). At the correlator's own scope it
       fails: if ``correlate`` and ``cur_amp_valid`` rise in the first cycle
       after reset, the amplitude copies load while the gate is still
       closed. The input stage starts ``correlate`` a cycle after
       ``cur_start`` and the first amplitude a cycle later, but that order
       is not proved. Listed miss.
   * - 26: ``u_peak.pending_sob``, hold path inverted
     - The register toggles in every cycle in which it is not loaded.
     - It is loaded at ``cur_done`` and read by the launch 22 edges later,
       with no load between (accepted A-lines are at least 1,040 cycles
       apart), so it has toggled an even number of times.
     - Proved at the peak tracker's scope in 28 to 38 s.
   * - 27: ``u_peak.launch`` without reset
     - ``launch`` falls at the first edge inside a pixel reset, not at once.
     - Its readers (warp, differential unit and A-line count) are held by
       the same synchronized reset, which lasts two edges beyond
       ``rst_pix_n``, and ``launch`` has loaded 0 at the first edge inside
       the reset.
     - Undecided after 1,837 s at the scope of the peak tracker and every
       reader of ``launch`` (18,253 latches with one step per clock phase).
       Listed miss.

Survivor 27's and 23's scopes release the reset only at a rising edge after
at least one edge in reset, as the reset synchronizer does. Constants that
the RTL leaves unknown (out-of-range selects) are taken as 0 in both
copies. Proof-1 ran on the RTL of commit f1d7ae2, with 900 s limits for 12,
20 and 26 and 1,800 s for 23 and 27.

A plain simulation of the bench with the RTL assertions, started from all
ones, used to stop at 5 ns on the correlator's slide-in assertion. The
bench held both resets low from their declarations, which makes no edge,
so the reset synchronizers started released and the first rising edge of
each clock ran its domain once from the all-ones state. The assertion is
right for every state after a reset. Gated by the reset it still fails,
because the synchronized reset is itself 1 at that edge. The bench now
starts both resets high and lowers them at time 0, and all twelve runs
pass from all ones and from random starts with the assertions in.

The reset-edge checks were seen to fail on two copies of the RTL edited by
hand outside the repository, because no drawn mutant touches those resets.
With ``res_valid`` reset synchronously instead of asynchronously, the
resets, minreset (both seeds) and boundaries runs fail with "result outputs
0000/1000 just after rst_pix_n fell". With ``reg_ack`` reset
synchronously, the resets and sweep_reg runs fail with "reg_ack 1, reg_rdata
0000 just after rst_reg_n fell". Both copies pass the other runs, and the
RTL passes all twelve. A third copy, with the reset of ``res_valid``
removed, fails every run from an all-ones start (as in the mutant runs, and
built without RTL assertions like them) with "cycle 2: valid/sol/sob/shift
1000, expected 0000" at 11 ns, also on the bench of run tb-5. That is the
first falling edge after the reset has acted, which the result check
includes.

The miss stands in the README's open items, with the reasons above.
