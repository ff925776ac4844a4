grt-1: first global route of the trial placement
================================================

Inputs: the trial placement of the first session (Kogge-Stone carries, density
0.6, two-stage arg-max netlist; it predates the synthesized netlist of commit
c6759f5), stitched by ``flow/octa/scan.tcl`` and given a clock tree by
``flow/octa/cts.tcl``, then globally routed with two congestion passes at the
flow's layer adjustments (met1 0.45, met2 0.35, met3 and met4 0.1). 2 threads,
38 s of global routing.

What the tools said
-------------------

::

    scan: chain lengths 837 837 837 837 837 837 837 128
    cts tree: worst register clock-pin slew at tt_025C_1v80 0.206 ns
    cts repaired: ss_100C_1v60 setup WNS -1.041 ns TNS -19.842 ns, hold WNS 0.326 ns
    cts repaired: ff_n40C_1v95 setup WNS 3.878 ns, hold WNS 0.099 ns

    Layer     Resource   Demand   Usage (%)   Total Overflow
    met1        158692   286708    180.67%        159758
    met2        155920   164786    105.69%         53714
    met3        176638   164387     93.06%         40342
    met4        108195    50511     46.69%          6628
    Total       599445   666392    111.17%        260442
    Total wirelength: 5772429 um

Diagnosis
---------

Demand is above the supply of the whole block, so no amount of rerouting can
clear it. The horizontal layers carry 134% of their capacity and the vertical
ones 82%: in a strip 4.6 mm long with bands of 59 and 85 um, nearly all wiring
runs east-west. The overflow map (``grt-1/congestion.png``, red up to eight
tracks over) lies over the macro row, where the bands' surplus spills.

A count of half-perimeter wire length by driver shows where it goes: nets
driven by the placement repair buffers are 6,274 of 63,471 but hold 43% of the
length, 288 um on average, against 24 um for the ordinary gate nets. The
wrapper registers had drifted from their macros toward their far fanout (one
read-data net of REF1H ran 3.2 mm before its register), and the units spread
evenly over the whole strip at a density of 0.6.

The clock tree built with clusters of 20 sinks on ``clkbuf_4`` leaves gave
206 ps of clock-pin slew at the typical corner, over the 150 ps limit.

Next
----

Wrapper flops placed by script at their macro pins, a higher placement density
and cheaper adders (place-4); leaves of at most 12 sinks within 40 um on
``clkbuf_8`` and larger.
