tb-5: the six surviving mutants, a third time, and the slide-in assertion before reset
======================================================================================

Inputs: the RTL of commit 2edf14c, with its bench (before) and with the
bench of commits b4ab9ab and 8cf935c (after). Both were run as
``signoff run signoff/octa.toml --only lock,design,bench,coverage,mutants``,
each into its own folder. The hand runs below used the bench
binary that sign-off built for its mutant runs, or copies of the bench and
RTL built the same way, outside the repository.

What the tools said
-------------------

Before, on the bench of commit 2edf14c::

    PASS  bench        16 of 16 items passed, 297 s
    PASS  coverage     3 of 3 items passed, 307 s
    OPEN  mutants      1 of 2 items passed, 654 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
            note: survivor 0 (all): rtl/octa_regs.sv:142: 'copy_pending & ~launch' inverted, in the logic of u_regs.copy_pending
            note: survivor 12 (all): rtl/octa_aline_buffer.sv:37: u_mem.u_ref0.u_lo.port0_write stuck at 0 in '~port0_write', in the logic of u_mem.u_ref0.port0_read
            note: survivor 20 (all): rtl/octa_input.sv:58: u_input.ref_sob_q is never reset
            note: survivor 23 (all): rtl/octa_clock_gate.sv:9: u_correlator.u_clock_gate.test_enable stuck at 1 at pin SCE of u_correlator.u_clock_gate.u_gate
            note: survivor 26 (all): rtl/octa_peak.sv:512: u_peak.pending_sob inverted in 'if (cur_done && running) begin', in the logic of u_peak.pending_sob
            note: survivor 27 (all): rtl/octa_peak.sv:500: u_peak.launch is never reset

After, on the bench of commit 8cf935c, with the same six survivors::

    PASS  bench        16 of 16 items passed, 328 s
    PASS  coverage     3 of 3 items passed, 332 s
    OPEN  mutants      1 of 2 items passed, 810 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The mutant runs start as follows, from sign-off's own command lines. The
design is read with ``read_slang --ignore-assertions`` and ``chformal
-remove``, flattened and written back by Yosys with every mutant behind a
plusarg, so no RTL assertion takes part. Verilator builds it with
``--x-initial unique``, and every run gets ``+verilator+rand+reset+1``, so
each register of the design and each variable of the bench without an
initializer starts at all ones. A run is stopped after 17 s of CPU time,
which is how a hang counts. Sign-off's equivalence proof of survivors 12,
20, 23, 26 and 27 reached its CPU limit without a verdict. For survivor 0
its search found a difference in frame 18, as a change that delays writes
should.

Plain simulation from all ones
------------------------------

Built with its assertions and started with ``+verilator+rand+reset+1``,
the bench of commit 2edf14c stopped in all twelve runs at 5 ns::

    [5000] %Error: octa_correlator.sv:372: Assertion failed in octa_tb.dut.u_correlator: 'assert' failed.

The bench declared both resets low, and a declaration makes no edge. The
reset synchronizers therefore started released (at 1) and were reset only
by the first rising edge of their clock, and at that edge every pixel
register took one functional step from the all-ones state. There
``active`` and ``amplitude_valid`` give a shift, both queue pointers are
equal, and ``slide_left`` is 1,023, which the assertion rejects. The
assertion is right for every state that a reset leads to. Gated by
``rst_n`` it still failed at 5 ns in all twelve runs, because the
synchronized reset itself was still 1 at that edge. Moved to the falling
edge, it let the memories' port-1 assertion fail at the same edge in all
twelve runs, although that one already sits in the reset's else branch.
The cause is in the bench, so the RTL did not change. The falling-edge
form would have left the synthesized netlist as it was (``make synth``
gave the same ``synth.v``, byte for byte).

Commit 8cf935c starts both resets high and lowers them in ``start_up`` at
time 0, so they act before the first clock edge. With the RTL's assertions
built in, all twelve runs then pass from all ones and from random starts
(``+verilator+rand+reset+2``, seeds 2 to 4). Sign-off's bench runs start
from zeros and its mutant runs leave the assertions out, which is why
neither had seen it.

Survivors
---------

Every survivor was run through the twelve runs of the earlier bench from
random starts (``+verilator+rand+reset+2``), five seeds for ``ref_sob_q``, ``launch``
and the unmutated design, two for the others. All passed, so a random
start state, which only sign-off could apply anyway, does not help.

``copy_pending`` hold term inverted (0). The register toggles while a copy
is in flight and is set again as soon as the copy ends, so copies follow
each other without a break and every write waits for the copy in flight.
We swept the bound of the settings bound check in a copy of the bench, on
the unmutated and the mutated design, and added passes with a host that
drops ``reg_req`` as soon as it sees ``reg_ack`` (commit b4ab9ab). Its
second write can be taken in the cycle after the first one's copy was
launched, where the RTL waits longest. Shortest bound at which the
registers run passes, in steps of 20 ns:

============================================================  ======  ======
passes                                                        RTL     mutant
============================================================  ======  ======
single write, and pairs 0 to 8 cycles apart (earlier passes)  140 ns  300 ns
single write, and fast-host pairs 0 to 8 cycles apart         220 ns  260 ns
============================================================  ======  ======

The mutant delays a write by about 80 ns beyond the RTL's own worst case
and stays under a third of the specification's 1 us. Only a bound from
220 to 260 ns would tell the two apart, and the specification gives none,
so it survives. The committed passes use gaps of 0 to 7 cycles. They
were seen to fail on a copy of the register side that drops a write taken
while ``copy_req`` is high::

    MISMATCH at 29709.959 ns: A-line 0 pixel 0 (cycle 2473): decorrelation 72 amplitude 114, expected 0 104

REF0L write-over-read priority (12). A port-0 read and write of one macro
never meet, for any input. The differential unit reads reference pixel x in
cycle k + 1,070 + x of the A-line whose ``cur_sol`` is in cycle k (launch at
k + 1,048 and its start delay). The next reference written into that buffer
is the third accepted one after the paired one. The framing accepts a
``ref_sol`` only 1,032 cycles after the last one, and pairing puts the
paired one at most 1,044 cycles before k, so the lo half is written from
k + 2,053 and the hi half from k + 2,565, each 472 cycles after its last
read. The shift moves the warp's reads, not these, and a pixel reset
clears the differential unit together with the framing. The framing run
already sends a reference at that spacing, so a read-back has nothing to
see.

``ref_sob_q`` without reset (20). The framing reads ``sob`` only through
``start_sob = start & sob``, and ``start`` needs ``ref_sol_q``, which is
reset. Both registers load at the same edges, so the mutant differs only
while the pixel domain is in reset, when ``ref_sol_q`` is 0.

Correlator clock gate, test pin stuck at 1 (23). The gate's enable is
``busy`` a cycle late, and the load condition of each gated register
implies that the unit was busy in the cycle before: the window loads with
``load_q`` (after ``load``, which needs ``stage_ready``) or with ``shift``
(which needs ``active``, set by ``correlate``), the staging register with
a staging read, and the sums under ``product_valid``. The product and
amplitude-copy registers load at every gated edge, but the sums take them
only under ``product_valid``, whose two edges before were open in the RTL
too. The extra edges change nothing that reaches an output, only power.
At the ports the test pin is ``scan_en``, which the specification holds
at 0 in functional mode, and the bench may not look inside the design.

``pending_sob`` hold path inverted (26). It is loaded at ``cur_done``
together with a countdown of 23 and read by the launch 22 edges later. The
mutant toggles it on each of those edges, an even number. A new load needs
another ``cur_done``, at least 1,040 cycles on, and a reset clears the
countdown.

``launch`` without reset (27). It falls at the first edge inside a pixel
reset instead of at once, because the countdown behind it is reset. Its
readers (warp, differential unit and A-line count) are held by the same
synchronized reset, which stays asserted for two more edges after
``rst_pix_n`` rises, so the old value never reaches one of them.

Before and after
----------------

====================================================  ==============  ==============
figure                                                before          after
====================================================  ==============  ==============
mutants over all modules (bar 26)                     24 of 30        24 of 30
mutants in control logic (bar 14)                     19 of 20        19 of 20
bench runs                                            12 of 12        12 of 12
lines, branches covered                               98.85, 96.79 %  98.85, 96.79 %
all runs together                                     9.4 s           9.4 s
cycles_per_aline                                      1,040           1,040
runs passing from all ones with the RTL assertions    0 of 12         12 of 12
====================================================  ==============  ==============

Because commit 8cf935c also changes how the gate-level runs start, the
bench of commit 8cf935c went through ``signoff run ... --only gatesim``
too. On the synthesized netlist all twelve runs passed from three random
starts and from all ones. The final netlist's runs were not built, since
this build folder has no routed database, and revision B's mutant draw
(same RTL and bench) was not run. The six mutants survive this third
attempt, so the miss stays on the pending list with these reasons.
