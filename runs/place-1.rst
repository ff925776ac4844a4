place-1: first placement of the full design
===========================================

Inputs: RTL of commit c4fb62f (LAGS 14) with the flow as first written,
synthesized with Yosys and ABC mapped for delay (``-D 9000``), flops mapped
to their mux-D scan twins. The run went through floorplan, power grid,
timing-driven global placement, repair and detailed placement, pinned to 8
threads, in about 20 minutes for placement.

What the tools said
-------------------

::

    synthesized cells                  38,254 (10 macros included)
    cell area after synthesis          373,851 um2
    die                                4,644.56 x 823.72 um, 3,825,817 um2
    starting utilization               44.36 % of the placeable area
    place clk_pix setup: WNS -8.423 ns, TNS -530.964 ns
    place clk_reg setup: WNS 10.013 ns, TNS 0.000 ns

The worst path at ss (estimated placement parasitics) runs from
``u_peak.peak_sum[0]`` to ``u_peak.left_gap[25]``, the curvature subtract of
the parabolic fit::

    u_peak.peak_sum[0]/Q (sdfxtp_1)          0.653
    _53701_/X (maj3_1)                        1.318
    ... 24 more maj3 stages, 0.70 to 1.00 ns each
    _55823_/X (maj3_2)                       18.828
    u_peak.left_gap[25]/D                    19.572   slack -8.423

Diagnosis
---------

Every failing path seen in the report is a carry chain of ``maj3`` cells:
Yosys maps ``$alu`` cells to ripple carry, and ABC keeps the chain. At the
slow corner each ``maj3`` costs 0.7 to 1.0 ns, so a 27-bit subtract takes
about 19 ns. The RTL stage holds one wide add, which the specification
budgets as a single stage; the mapping, not the RTL, is the cause.

The check of the placed database (``flow/octa/check_place.tcl``), run on
this database, failed: 57,644 supply pins of repair buffers and tie cells
were on no net, because placement added cells after the power grid's
``global_connect``. This is also the check's own failure on a bad input.

Fix
---

Synthesis maps carry chains to Kogge-Stone prefix trees
(``techmap -map +/choices/kogge-stone.v``), and placement runs
``global_connect`` before it saves its database. Both go into place-2.

Not checked in this run: global routing (congestion), the clock tree and
hold. The layout picture is ``layout.png`` beside this record.
