place-12: placement density 0.4
================================

Inputs: as run place-11 (120 um gaps and a 300 um opening in the reference
row), with placement density 0.4 instead of 0.5; the placement script of
the commit that records this run. Placement at 4 threads took 1,317 s; the
clock tree and the flow's global route (15 congestion iterations, 4
threads) followed and stopped on the overflow limit.

What the tools said
-------------------

::

    place clk_pix setup: WNS 0.410 ns, TNS 0.000 ns
    [INFO DPL-0022] HPWL after           2848446.5 u
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            740628        202838           27.39%             3 /  1 / 725
    met2            730391        175073           23.97%             1 /  3 / 420
    met3            807355        192030           23.79%             4 /  1 / 1452
    met4            518944         39640            7.64%             1 /  2 / 93
    Total          2797318        609581           21.79%             9 /  7 / 2690
    grt: total overflow 2669 (left to the detailed router up to 500)

=================================  ===========  ===========
figure                             place-11     place-12
=================================  ===========  ===========
placement density                  0.5          0.4
placed WNS at ss (ns)              +0.801       +0.410
placed wire length (m)             2.58         2.85
global-route overflow              3,680        2,669
vertical over the reference row    958          471
horizontal, south band             878          1,141
horizontal, middle band            848          558
=================================  ===========  ===========

Diagnosis
---------

The lower density relieved the middle band and the crossings, but the
south band got worse at x 3,250 to 3,500 um, beside the opening and under
REF1H (``congestion.png``). That is where the six reference macros' port-0
buses meet the reference input stage and the differential unit: 192 bits
of read data and 192 bits of write data run along a 145 um band whose only
horizontal layers are met1 and met3. The next floorplan gives the south
band more height at the middle band's expense (run place-13), and the plan's
read-data select could be chained beside the wrappers so that one 32-bit
bus runs along the band instead of six.
