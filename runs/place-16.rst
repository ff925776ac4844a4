place-16: macro clock gates and the mapping, judged at placement and global route
==================================================================================

Inputs: the RTL of commit 08d49f1 (macro clock gates in the SRAM wrapper)
with the flow of the commit before it, and trial changes to
``flow/synth.tcl`` and ``flow/octa/cts.tcl`` named below. Each trial ran
in a build folder of its own, at the make's thread counts (placement 4,
other stages 8), one or two at a time. None went past the global route.
The breakdown of run bd-1 chose what to try.

Macro clock gates
-----------------

With each macro port clocked through a gate enabled by its chip select,
the flow of release 1.1 met timing at the global route, and the gates
cost 16 cells:

==========================  ===========  ===========
figure at the global route  full-11      place-16 g1
==========================  ===========  ===========
setup WNS at ss             +0.049 ns    +0.191 ns
hold WNS at ff              +0.083 ns    +0.074 ns
overflow                    0            0
nets at 0.8 to 1.2 ns       56           49
cell area                   508,564 um2  510,349 um2
==========================  ===========  ===========

Technology mapping
------------------

Synthesis of the gated RTL with the delay target moved from 6 to 8, 10
and 12 ns changed the mapped area by 0.3% at most. The ABC script was the
cause, so the scripts were compared at a 9 ns sizing target (area of the
synthesized netlist, flops included):

==================================================  ==========  ======================
ABC script                                          area (um2)  setup WNS at placement
==================================================  ==========  ======================
``map -D 6000; buffer; upsize; dnsize`` (release)   402,906     +0.147
``map -a`` (area-only map)                          401,595
``&nf -D 9000``                                     392,784     +0.144
``map -D 9000`` without ``buffer``                  395,838
``&nf -R 1000``                                     381,382
``amap`` with ``buffer``                            377,532
``amap``                                            371,312     -0.062
``dc2; dch -f; amap``                               367,153     -3.479
==================================================  ==========  ======================

``dc2`` undid the prefix adders. Trial g2 took the plain ``amap`` netlist
with the gates through the global route, where it saved 31,000 um2 against
g1 but missed setup by 1.062 ns at ss (TNS -5.4 ns). The failing paths
run from the current framing counter across the strip into the
correlator's ``slide_left`` and ``outstanding`` registers, logic that the
delay mapping had kept shallow. It also left 174 data nets between 0.8 and
1.2 ns for revision B against 49. The next trial maps only the arithmetic
arrays for area.

Clock leaves
------------

In g2 the leaf buffers were clkbuf_8 instead of clkbuf_16. The worst
clock-pin slew at tt on placement estimates came to 141 ps, against 92 ps
for release 1.1's leaves (which routed to 99 ps), so the routed tree would
meet the 150 ps limit by a few picoseconds at best. The leaves stay
clkbuf_16.

Dropped without a run
---------------------

The wire capacitance per micron was fitted again to full-11's routed nets
(``scripts/fit_wire_cap.py``, 43,911 nets). Every layer came within 5% of
the figures in use (met1 0.187 against 0.183 fF/um at max), so the
estimates are not what makes the global route pessimistic, and the table
stays.

OpenROAD's ``repair_timing -recover_power 100`` on full-11's repaired
database (extracted parasitics) took 15,700 um2 off, but setup at ss fell
from +0.692 to +0.347 ns and it left 3,248 transition and 558 capacitance
misses, which repair_design then refused to take up (RSZ-0074). It is not
used.
