place-2: carry chains as prefix trees
=====================================

Inputs: RTL of commit b225685, synthesis with carries mapped to Kogge-Stone
trees before ABC, and placement that connects the supplies of the cells it
adds. Same floorplan and settings as place-1 otherwise, 8 threads; placement
took 430 s.

What the tools said
-------------------

::

    synthesized cells                  39,463 (was 38,254)
    cell area after synthesis          378,966 um2
    starting utilization               44.97 %
    std-cell area after placement      462,749 um2
    place clk_pix setup: WNS -2.210 ns, TNS -152.522 ns
    place clk_reg setup: WNS 9.996 ns, TNS 0.000 ns

Failing endpoints by register (134 in all)::

    75  u_peak.candidate_value      arg-max, first stage
    38  u_correlator.product        8 x 8 products
    12  u_peak.candidate_index
     4  u_peak.u_divider.remainder
     2  u_peak.curvature
     1  u_peak.left_gap, u_peak.right_gap, u_differential.imaginary_absolute

The worst path, ``u_correlator.sums[199]`` to ``u_peak.candidate_value[0][24]``,
is two 26-bit compare-and-select levels in one stage (13.6 ns of arrival
against 11.3 ns required), with about 1.5 ns of wire buffers because the
sums sit in the correlator and the arg-max in the peak tracker along a
52 um north band.

The report also lists ``scan_en`` at 254 ns of slew on every scan-enable
pin: the functional case analysis holds it constant, so repair left the
net with one buffer.

Diagnosis and fix
-----------------

The carry-chain fix of place-1 took the worst slack from -8.4 to -2.2 ns.
What is left is mainly the arg-max stage, which the RTL now splits: the
pairs are registered, so the arg-max takes three stages (L+6 to L+8) and
the window load moves from L+9 to L+10, still within the 12-cycle loop. The
bench passes with the change. Placement now releases the test controls'
case analysis for its repair, so ``scan_en`` is buffered. The 8 x 8 products
and the divider are the next candidates if they still fail in place-3.

Not checked: global routing, the clock tree and hold.
