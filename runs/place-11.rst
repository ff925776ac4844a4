place-11: 120 um gaps in the reference row
==========================================

Inputs: as run place-8 (300 um opening in the reference row, density 0.5),
with 120 um instead of 60 um between the other reference macros; the
floorplan script of the commit that records this run. Placement at 4
threads took 1,362 s; the clock tree and the flow's global route (15
congestion iterations, 6 threads) followed and stopped on the overflow
limit.

What the tools said
-------------------

::

    reference_gap_um 120.00
    reference_opening_um 300.00
    place clk_pix setup: WNS 0.801 ns, TNS 0.000 ns
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            740506        185327           25.03%             4 /  1 / 831
    met2            730391        164958           22.58%             1 /  4 / 946
    met3            807355        172219           21.33%             4 /  1 / 1768
    met4            518944         41132            7.93%             1 /  3 / 224
    Total          2797196        563636           20.15%            10 /  9 / 3769
    grt: total overflow 3680 (left to the detailed router up to 500)

=================================  ===========  ===========  ===========
figure                             place-7      place-8      place-11
=================================  ===========  ===========  ===========
reference row gaps (um)            60           60, 300      120, 300
placement density                  0.6          0.5          0.5
placed WNS at ss (ns)              +0.853       +0.704       +0.801
global-route overflow              8,381        6,223        3,680
vertical over the reference row    3,132        2,642        958
horizontal, south band             1,837        946          878
horizontal, middle band            1,333        1,268        848
=================================  ===========  ===========  ===========

Diagnosis
---------

The wider gaps took most of the vertical overflow over the reference row.
What is left sits in three clusters (``congestion.png``): the middle band
and the open end west of CUR0L at x 1,500 to 1,800 um, where the placer
piles logic against the current row's west end, and the south band at x
2,000 to 2,100 um and 2,750 to 3,250 um, by the reference and result pins.
These are local: the cells there stand at the placement density, with
met1 and met3 the only horizontal layers.

The same session took place-8's database through a detailed route with
the overflow left to the router (``ALLOW_OVERFLOW=1``, five congestion
iterations, 9,977 tracks over). Its passes read 54,157, 31,451 and 29,563
violations, and it was stopped as not converging. So the flow's gate of
500 tracks stands, and the next placement tries a lower density on this
floorplan.
