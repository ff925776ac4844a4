place-3: arg-max in three stages, delay-mapped logic
====================================================

Inputs: RTL of commit c6759f5 (arg-max pairs registered), synthesis with
Kogge-Stone carries and an ABC script of plain choice mapping against a
6 ns delay target (``strash; dch; map -D; buffer; upsize; dnsize``) in
place of Yosys's default delay script, which folded adders back into
``maj3`` ripple chains; placement repairs with the test controls' case
analysis released, so ``scan_en`` is buffered. 8 threads; placement took
1,138 s.

What the tools said
-------------------

::

    synthesized cells                  55,617 (39,463 in place-2)
    cell area after synthesis          410,340 um2
    die                                4,644.56 x 837.32 um, 3,888,983 um2
    starting utilization               45.30 %
    std-cell area after placement      487,043 um2
    place clk_pix setup: WNS -0.449 ns, TNS -2.279 ns
    place clk_reg setup: WNS 9.408 ns, TNS 0.000 ns

Five endpoints fail, all 8 x 8 products of the correlator fed by the
current stream's compander::

    u_input.u_compander.code[1] -> u_correlator.product[1][46]   -0.449
    u_input.u_compander.code[1] -> u_correlator.product[0][127]  -0.406
    u_input.u_compander.code[2] -> u_correlator.product[1][44]   -0.344

The slew report names ``u_mem.u_ref0.u_lo.u_macro/dout1[1]`` 0.01 ns over
the macro's own 0.03 ns figure on that output.

Diagnosis
---------

The compander's code register in the input stage drives all 14 multipliers
spread along the north band, so the product stage carries the broadcast
wire as well as the multiply. The placed design is within 0.6 ns of the
period at ss, which is the placement target. The ABC script costs 41% more
cells than place-2 (55,617 against the planned 38,000; the limit of the
size check is 114,000), traded for about 1.8 ns.

Next
----

A register of the current amplitude inside the correlator, next to the
multipliers, would take the broadcast off the product stage; it moves the
last accumulation by a cycle and leaves the loop at 11 cycles. Routing and
the clock tree are not run; the macro output slew is judged again after
routing.
