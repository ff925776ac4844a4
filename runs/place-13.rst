place-13: a taller south band
=============================

Inputs: as run place-12, with the height beside the north band split
evenly between the middle and south bands (``middle_share`` 0.5 instead of
0.6); the floorplan script of the commit that records this run. Placement
at 4 threads took 1,353 s; the clock tree and the flow's global route (15
congestion iterations, 6 threads) followed and stopped on the overflow
limit.

What the tools said
-------------------

::

    north_band_um 24.06
    middle_band_um 176.86
    south_band_um 179.12
    place clk_pix setup: WNS 0.515 ns, TNS 0.000 ns
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            740058        206244           27.87%             3 /  1 / 424
    met2            730391        168104           23.02%             1 /  4 / 304
    met3            807193        184586           22.87%             4 /  1 / 1122
    met4            518944         37043            7.14%             1 /  2 / 73
    Total          2796586        595977           21.31%             9 /  8 / 1923
    grt: total overflow 1900 (left to the detailed router up to 500)

=================================  ===========  ===========
figure                             place-12     place-13
=================================  ===========  ===========
middle / south band (um)           211 / 145    177 / 179
placed WNS at ss (ns)              +0.410       +0.515
global-route overflow              2,669        1,900
horizontal, south band             1,141        341
horizontal, middle band            558          816
vertical over the reference row    471          269
=================================  ===========  ===========

Diagnosis
---------

The taller south band cleared most of its overflow; what is left there
sits at x 3,750 to 4,000 um, by the gap between REF1H and REF2L. The middle
band, 34 um lower, now carries the larger share, at the current row's west
end (x 1,500 to 1,800 um, by CUR0L's port-0 control pins on its west edge)
and at x 2,500 to 3,300 um (``congestion.png``). The overflow is still
almost four times the flow's gate of 500, mostly on met3, so the next steps
are the read-data select chained beside the wrappers and units kept as
hierarchy for fences, as the plan says.
