place-7: rows swapped, current row north
=========================================

Inputs: synthesis of commit 083ebc5; floorplan, grid and placement of
commit 0fee7f8 (current row north, reference row south, both as drawn,
60 um gaps, placement density 0.6); clock tree and global route of the same
commit. Placement at 4 threads took 1,516 s, the clock tree 140 s, and the
global route stopped after 8 minutes on its overflow limit.

Cause
-----

Run place-6 sent the reference macros' port-1 read data across the
reference row. Here each band holds the port sides that its units use: the
middle band the current macros' port 0 and the reference macros' port 1,
the south band the reference macros' port 0 beside the reference and
result pins.

What the tools said
-------------------

::

    place clk_pix setup: WNS 0.853 ns, TNS 0.000 ns
    cts: clk_pix trunk of 6 buffers over 2293 um
    cts tree: ss_100C_1v60 setup WNS 0.371 ns TNS 0.000 ns, hold WNS -0.417 ns TNS -12.678 ns
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            739843        176419           23.85%             6 /  1 / 2074
    met2            730261        146622           20.08%             1 /  7 / 2857
    met3            806895        160761           19.92%             6 /  1 / 2932
    met4            518996         40319            7.77%             1 /  2 / 582
    Total          2795995        524121           18.75%            14 / 11 / 8445
    grt: total overflow 8381 (left to the detailed router up to 500)
    [ERROR FLW-0201] Global route overflows by 8381

Diagnosis
---------

Of the overflow in ``congestion.png``, 3,132 tracks are vertical over the
reference row, 2,300 of them within 400 um of its 60 um middle gap, and
1,837 horizontal in the south band at x 3,000 to 3,250 um, next to the
reference and result pins. The nets there are wrapper registers of REF1L
and REF1H (write data, port-0 and port-1 read data), the differential unit's
warped-power rows and its gated clock, and about 1,270 unnamed nets. The
placer sees the reference row as 417 um of ordinary wire and splits the
differential unit and the correlator's readers across it, so that their
internal wires crowd the one gap near the pins. The middle band also
overflows horizontally at x 1,500 to 2,250 um, where cells sit at the
placement density of 0.6.

Fixes for the next placement: a 300 um opening in the middle of the
reference row under the pins, placement density 0.5, and fences that hold
each unit in its band during global placement (run place-8 and place-9).
