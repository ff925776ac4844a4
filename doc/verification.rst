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
                    stopped, and the 1 us bound of a settings write (see below)
``boundaries``      B-scans back to back without fly-back, two consecutive A-lines with sob,
                    double writes during a copy, a pixel reset in the cycle of a launch
==================  =============================================================================

The twelve runs took 8.6 s together in run tb-3 (8.9 s in run tb-2), against
the 40 s that sign-off allows for all of them.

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
copy and must wait for it. In hand runs of a copy of the bench with the
bound as a plusarg, the RTL fails the check at 120 ns and passes from
140 ns.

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

Both checks ran on the final netlist of run full-1: the scan check shifted all 8 chains
(865, 865, 865, 864, 865, 865, 864 and 128 flops) and the reset check
passed 4 of 4.

Mutants
-------

The sign-off draw on the current RTL catches 24 of 30 mutants over all
modules, against a bar of 26, and 19 of 20 in control logic (bar 14), in run
tb-3 (``signoff run`` with lock, design, bench and mutants on this bench).
Run tb-2, the same command with the bench as it was before the compander
probes and the reset-edge checks, caught 23. The survivor that the probes
added to the catch is ``u_input.u_compander.half_q[4]`` stuck at 0, which
fails the corners run at the bit-4 probe. The other six are the survivors of
run tb-1 on the earlier RTL. Each of them was run by hand on the mutated RTL
that sign-off builds, through all twelve runs of this bench, and passed. The
table gives what each one changes and why no run that passes on the RTL can
fail on it. Revision B has the same RTL and bench, and its own run tb-4
gives the same figures and survivors.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - mutant, as drawn
     - what it changes
     - why it survives
   * - ``u_regs.copy_pending``, hold term ``copy_pending & ~launch`` inverted
     - ``copy_pending`` sets itself while it is clear, so a new settings
       copy starts as soon as the last one ends, and a write waits for the
       copy in flight.
     - Only the time a write takes to arrive changes, and it stays inside
       the 1 us bound. The settings bound check fails on it with the bound
       shortened to 275 ns and passes from 300 ns.
   * - REF0L, ``port0_write`` stuck at 0 in ``~port0_write``
     - A port-0 read of REF0L in the cycle of a write to it is no longer
       suppressed. The write mask is not involved (``wmask0`` is tied high).
     - The two never meet under legal framing (472 cycles apart at the
       least), and where they meet, the RTL assertion on port 0 fails the run
       on the RTL too. Mutant runs leave RTL assertions out.
   * - ``u_input.ref_sob_q`` without reset
     - The register keeps loading ``ref_sob`` while the pixel domain is in
       reset.
     - It is read only together with ``ref_sol_q``, which is reset and loads
       at the same edges, so a different value exists only while
       ``ref_sol_q`` is 0.
   * - correlator clock gate, test pin stuck at 1
     - The gated clock of the window, the staging register, the products
       and the sums runs in every cycle.
     - Every gated register has its own load condition. A monitor bound into
       a copy of the bench found it true on none of the 167,383 edges on
       which the gate was closed in the twelve runs. Only the product
       registers load more often, and nothing reads them then, so power is
       all that changes.
   * - ``u_peak.pending_sob``, hold path inverted
     - The register toggles in every cycle in which it is not loaded.
     - It is loaded at ``cur_done`` and read 22 edges later by the fixed
       launch countdown, with no load between (accepted A-lines are 1,040
       cycles apart), so it has toggled an even number of times. The
       consecutive sob A-lines pass on it.
   * - ``u_peak.launch`` without reset
     - ``launch`` falls at the first edge inside a pixel reset, not at once.
     - The countdown behind it is reset, and every reader of ``launch`` is
       held by the same synchronized reset at that edge.

A random start state does not change this. The mutant runs already start
every register at 1, and the two registers without reset are written before
any of their readers leave the reset. An assertion on the clock gate inside
the RTL would not count either, because the mutants are simulated without
assertions, and the bench may look only at the ports.

We also went through the survivors with the rule that an output counts in
every cycle, valid or not. None of them moves an idle output, and none acts
in the first cycles after a reset ends. ``ref_sob_q`` and ``launch`` differ
from the RTL only from a reset edge to the next clock edge inside that reset,
while every register that reads them is held by the same synchronized reset,
and both hold the RTL's value when the reset is released. ``pending_sob``
and the clock gate change no register that feeds an output in any cycle,
and the REF0L and ``copy_pending`` mutants act only through the cases in
the table. The bench's every-cycle checks, including the new ones just
after each reset edge, pass on all six.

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
1000, expected 0000" at 11 ns. That is the first falling edge after the
reset has acted, which the result check now includes. The bench used to
start one cycle later, when that register has already loaded 0.

Four of the survivors (``ref_sob_q``, the clock gate, ``pending_sob`` and
``launch``) change no output under any input that keeps both clocks running
through a reset, and the REF0L one changes an output only under a framing
that the RTL assertion rejects. The ``copy_pending`` one is the only one a
port can show, through the time a write takes to arrive. The interface
specification bounds that time at 1 us, and the RTL passes the settings
bound check with the bound at 140 ns, so a tighter figure in the
specification would let the same check catch it. The miss stands in
``signoff/pending``.
