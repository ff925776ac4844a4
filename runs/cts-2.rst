cts-2: leaf buffers for lone registers, a sibling buffer for unused macro ports
===============================================================================

Inputs: the scan database of run full-1 (place-4's placement, stitched), and
``flow/octa/cts.tcl`` of the next commit. 4 threads, about 4 minutes. The
database of full-1 itself was built with the previous tree script.

What the tools said
-------------------

::

    full-1 tree: worst register clock-pin slew at tt_025C_1v80 0.474 ns (u_mem.u_ref0.u_lo.g_read_port.dout1_q[6]/CLK)
    cts: clk_pix trunk of 5 buffers over 1898 um
    cts: 256 registers on branch nets given a leaf buffer
    cts tree: worst register clock-pin slew at tt_025C_1v80 0.076 ns
    cts tree: worst register clock-pin slew at ss_100C_1v60 0.117 ns
    cts tree: worst macro clock-pin slew at ss_100C_1v60 0.086 ns
    cts repaired: ss_100C_1v60 setup WNS 0.030 ns TNS 0.000 ns, hold WNS 0.303 ns
    cts repaired: ff_n40C_1v95 setup WNS 4.450 ns, hold WNS 0.098 ns

Diagnosis
---------

The tree builder hung 256 lone sinks, most of them wrapper flops spread along
the channels, straight on branch nets of several hundred microns, where the
clock-pin slew at the typical corner reached 474 ps against the 150 ps limit
of sign-off. Each now gets a ``clkbuf_8`` of its own beside the pin.

The trunk from the west pin was skipped in full-1 because ``clk_pix`` drives
two roots (the register tree and the clock gates), so the SDC's ``buf_2``
drove the port net to the middle of the strip, at 3.79 ns of transition on
the trial ECO's count. The trunk now heads for the middle of the roots that
the port drives, five ``clkbuf_16`` over 1,898 um.

The unused port 1 of the current macros has no read registers, so the script
hung its clock pin on the nearest leaf, which could be a gated one. In the
dry run of the equivalence check three such pins differed from the
synthesized netlist (``u_mem.u_cur1.u_lo.u_macro/clk1`` and two more). The
pin now gets a buffer beside its own port-0 buffer, on the same feed.

=====================================  ==========  ==========
figure                                 full-1      cts-2
=====================================  ==========  ==========
clock-pin slew at tt, registers (ns)   0.474       0.076
clock-pin slew at ss, macros (ns)      0.083       0.086
setup WNS at ss after repair (ns)      -0.004      0.030
hold WNS at ff after repair (ns)       0.100       0.098
=====================================  ==========  ==========

Not checked: routing and sign-off of this tree; the next full pass takes it.
