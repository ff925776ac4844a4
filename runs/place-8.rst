place-8: opening in the reference row, density 0.5
===================================================

Inputs: as run place-7, with a 300 um opening in the middle of the
reference row under the reference and result pins, and placement density
0.5 instead of 0.6. Placement at 4 threads took 1,581 s; the clock tree and
the global route ran with the flow's scripts and stopped on the overflow
limit.

What the tools said
-------------------

::

    reference_opening_um 300.00
    place clk_pix setup: WNS 0.704 ns, TNS 0.000 ns
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            740089        184078           24.87%             3 /  1 / 1358
    met2            730207        155816           21.34%             1 /  5 / 2689
    met3            806813        175216           21.72%             5 /  1 / 2026
    met4            518882         41232            7.95%             1 /  1 / 223
    Total          2795991        556342           19.90%            10 /  8 / 6296
    grt: total overflow 6223 (left to the detailed router up to 500)

============================  ===========  ===========
figure                        place-7      place-8
============================  ===========  ===========
placed WNS at ss (ns)         +0.853       +0.704
global-route overflow         8,381        6,223
vertical over reference row   3,132        2,642
horizontal, south band        1,837        946
horizontal, middle band       1,333        1,268
============================  ===========  ===========

Diagnosis
---------

The opening and the lower density relieved the south band, but 2,642
tracks of vertical overflow remain over the reference row, now at x 1,750
to 2,500 um and 3,250 to 3,500 um, away from the opening. The nets there
are port-1 read data and addresses (``ref_rdata1``, ``lo_rdata1``,
``addr1_q``, ``slide_rd_addr``), the correlator's selected window, port-0
read data of REF1H, and about 1,400 unnamed nets. The placer still puts
parts of the correlator and of the differential unit on the wrong side of
the row. The fix is to hold each unit in its band during global placement
(run place-9).
