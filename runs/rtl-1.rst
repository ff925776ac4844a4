rtl-1: registers with constant inputs removed, three path families cut
======================================================================

Inputs: run rc-1's placed database (RTL of commit c6759f5) timed at
ss_100C_1v60 with ideal clocks, then the RTL of commit dcc6fb1 synthesized
and placed with the placement script of commit 0d8534a (timing-driven, 4
threads, the script of rc-1), so that only the RTL differs. The last RTL
commit (c814934, the differential unit's Booth selects) was not placed
here; run full-7 places it.

What the tools said
-------------------

Sign-off's ``rtl`` check on full-6 compared 6,456 registers and failed on
14, all behind 8 registers that have no reset and a constant 1 at D; the
synthesis log of the same RTL set 214 registers to a constant. Worst path
families on rc-1's placement at ss (slack with 0.36 ns uncertainty and the
5% data derate)::

    u_input.u_compander.code -> u_correlator.product       0.007 ns (11.16 ns of data)
    u_peak.window_used -> u_correlator.window              1.254 ns
    u_input.u_cur_framing.count -> u_correlator.window     1.274 ns
    u_correlator.u_slide_reader.u_compander stage 2         1.591 ns

Placed timing after the change::

    clock        WNS (ns)     TNS (ns)
    clk_pix         1.233        0.000

Diagnosis and fix
-----------------

The product trees registered bits that their layout fixes (constant rows,
zeros beside each Booth row), the window sums a carry bit that is always 0,
and the arg-max the lag of each candidate, a constant per input. These are
gone, and synthesis now sets no register to a constant. Of the path
families, the first spent 3.5 ns spreading one amplitude register to the 14
multipliers and 7.6 ns in the multiply: each pair of lags now registers its
own copy of the amplitude, one cycle later, and the peak tracker waits one
more cycle to match. The window load is decided a cycle earlier and applied
through a register, which uses the spare cycle of the 12-cycle loop
(design review DR-7; its bench assertion now requires the decision by
cycle 10 and was seen to fire with cycle 9). The port-1 readers take the
absolute values in their transport stage and form both candidate sums
beside the compare.

Before and after
----------------

======================================  ============  ============
figure                                  before        after
======================================  ============  ============
placed setup at ss, clk_pix (ns)        +0.007        +1.233
standard-cell area, synthesis (um2)     398,754       401,219
standard-cell area, placed (um2)        478,037       469,439
registers set to a constant             214           0
bench                                   16 of 16      16 of 16
cycles_per_aline                        1,040         1,040
======================================  ============  ============

The ``rtl`` check, run on the final RTL against its synthesized netlist,
passed 7 of 7 items (155 compare points rest on random cycles, as the check
notes). It has not yet read a routed netlist of this RTL. Mutants went
from 24 to 23 of 30: the current stream's compander is now the only one,
and a stuck bit of its half-value register is not seen by the bench.
