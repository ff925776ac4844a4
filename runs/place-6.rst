place-6: macros unrotated, reference row north
===============================================

Inputs: synthesis of commit 083ebc5 (52,535 cells, 398,754 um2); floorplan
and grid of the first two-row script (reference row north, current row
south and flipped, port 0 of both rows into the middle band), placement
scripts of commit 7202d9e. 4 threads; placement took 1,243 s. Judged by a
quick global route of the placed database with the flow's layer
adjustments and two congestion iterations (the commands of ``make
congestion CONGESTION_ITERATIONS=2``, run from a scratch copy), which
overstates overflow against the flow's own global route.

Cause
-----

Run full-2 left about 1,250 router violations on the long edges of its
rotated macros, whose met4 and met3 pins lie across their layers' tracks
(FR-7). Unrotated, ten macros need 6,831 um in one row against a 6,092 um
core, so they stand in two rows. This first variant turned port 0 of both
rows into the middle band and left the reference macros' port 1 to the
north band.

What the tools said
-------------------

::

    north_band_um 148.26
    middle_band_um 211.36
    south_band_um 20.42
    place clk_pix setup: WNS 0.281 ns, TNS 0.000 ns
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            739321        123435           16.70%             7 /  1 / 3512
    met2            730252        104684           14.34%             1 /  6 / 7703
    met3            806670        140408           17.41%             6 /  1 / 2941
    met4            518779         28536            5.50%             1 /  3 / 1286
    Total          2795022        397063           14.21%            15 / 11 / 15442

Diagnosis
---------

The placer put most of the logic in the middle band and only the port-1
wrapper registers and part of staging and the correlator in the north
band. Port-1 read data (six macros of 32 bits) then crossed the reference
row: 7,717 of the 9,023 tracks of vertical overflow lie over that row
(``congestion.png``), and the horizontal overflow sits in the middle band
at x 2,000 to 2,500 um and 3,500 to 4,000 um.

The fix (FR-8) swaps the rows: the current row north, the reference row
south, both as drawn. Each band then holds the port sides that its units
use, and only the warp's output, the shift word and the settings cross a
row. That is run place-7.

Not run: the flow's own global route, the clock tree and anything later.
