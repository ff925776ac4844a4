cts-3: a tree built from queries, with a trunk to the middle and gates at the leaves
===================================================================================

Inputs: the scan database of run rc-1's placement (the placement script of
commit 0d8534a), the tree script before and after commit 6afa0b8 and
cc7ac49, 3 threads, about 4 minutes a tree. Figures come from
``make clock_report`` at each corner on placement estimates. A global route
of the new tree was run in a scratch session to see how much of the balance
survives the routed wire; nothing of that session is in the flow.

What the tools said
-------------------

Before, the stock builder with the lone-sink, far-group and split-net
patches::

    clock    pins       count     min    mean     max  spread
    clk_pix  register    6073   7.459   8.010   8.611   1.153
    clk_pix  macro         20   7.459   7.874   8.253   0.795
    worst clock-net slew 0.421 ns (clkbuf_split_54/A)
    clock    port_regs  count     min    mean     max  spread from_mean
    clk_pix  port         104   7.696   8.231   8.567   0.871     0.535

After::

    clock    pins       count     min    mean     max  spread
    clk_pix  register    6073   6.556   6.804   6.987   0.431
    clk_pix  macro         20   6.632   6.759   6.879   0.246
    worst clock-net slew 0.336 ns (clk_pix_repeater_0_40/A)
    worst clock-pin slew: register 0.149 ns (u_correlator.u_stage_reader.zero[4]$_DFF_PN0_/CLK), macro 0.078 ns (u_mem.u_ref0.u_hi.u_macro/clk1)
    clock    port_regs  count     min    mean     max  spread from_mean
    clk_pix  port         104   6.642   6.723   6.932   0.291     0.209
    non-common clock delay, 100 worst setup paths (100 between registers of one clock, 0 from ports or across clocks): mean 4.466 ns, max 8.211 ns
    worst path: u_input.u_compander.code[2]$_DFF_PN0_/CLK -> u_correlator.product[1][12]$_DFF_P_/D, slack 0.052 ns, common point clk_pix_node_2_41/X, non-common 4.693 ns

Global route of the new tree, at ss::

    grt ss_100C_1v60: worst clock-net slew 0.6457 clk_pix_node_0_1/A, worst register clock-pin slew 0.2752 u_differential.u_clock_gate.u_gate_37/CLK

Diagnosis
---------

In the old tree the register tree and the correlator's gated tree parted at
the end of the trunk, so about 4.8 ns of each path between them was
non-common and paid the 5% OCV (run full-6's worst path). The port
registers sat on leaves one stage apart, hence 0.6 to 1.3 ns of port skew.

The new script runs a trunk along the middle band to a root in the
reference row's middle opening, splits the sinks into groups of equal
count with the same number of stages on every path, clones each clock gate
once for every group of up to 16 of its registers, and gives each macro
clock pin a buffer of its own. Early leaves get ``clkbuf_2`` stages up to
the latest one. The three gates became 273, and the tree has 1,915 clock
buffers (1,105 of them balance stages, about 5,500 um2).

Before and after
----------------

=====================================================  ================  ================
figure (ss unless noted, placement estimates)          before            after
=====================================================  ================  ================
clk_pix insertion, registers (min/mean/max, ns)        7.46/8.01/8.61    6.56/6.80/6.99
global skew, ss / tt (ns)                              1.153 / 0.642     0.431 / 0.226
port-register spread, ss / tt (ns)                     0.871 / 0.484     0.291 / 0.155
non-common delay, 100 worst setup paths (mean/max)     9.45 / 9.84       4.47 / 8.21
worst clock-net slew (ns)                              0.421             0.336
setup after the tree's repair (WNS / TNS, ns)          +0.056 / 0        +0.052 / 0
hold after the tree's repair, ss / ff (ns)             0.282 / 0.100     0.303 / 0.109
hold buffers                                           330               181
register arrivals at global route (spread, ns)         1.67              0.96
=====================================================  ================  ================

Not checked
-----------

The tree has not been detail-routed or extracted, so port skew and the
clock-pin slews at sign-off are open. The global route reopened the
register arrivals to 0.96 ns, so the 0.5 ns port skew is not shown to hold
after routing. At global route a cloned gate's clock pin reached 0.275 ns
at ss and 0.172 ns at tt, and the enable flops of the gates are clocked
about 1.9 ns after the cloned gates, which the clock-gating checks must
absorb. Equivalence with the cloned gates, scan shift and shift-mode timing
were not run on this tree.
