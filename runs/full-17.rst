full-17: antennas judged with the diode as diffusion only
=========================================================

Inputs: commit 8508e9c (the flow of run full-16 with three changes: a
run-time copy of the cell LEF without the antenna diode's gate area, read
by every stage; ``repair_antennas`` on the global route; a tie of its own
for each clock-gate clone), RTL of commit 438a64a, whose netlist is
full-16's byte for byte. ``make -j2 all views`` in /work/main from an
empty build folder on a new machine, started at 03:09 UTC and done at
06:26. Beside it ran a make of commit 8e9fff4 (full-16's flow) into a
folder of its own, from 02:12 to 04:52, niced from its repair stage on,
to have full-16's layout on this machine, and a trial of the global-route stage described below.
Sign-off by the commands of ``make signoff``, run by hand because the
make was still writing B when A's GDS was ready: ``signoff run
signoff/octa.toml --record`` from about 05:53, ``signoff run
signoff/octa_b.toml --record`` from 06:52, and the recipe's own checks.
Pictures: ``full-17/layout.png`` (final, without fill) and
``full-17/placed.png``; the breakdown of A is ``full-17/breakdown.rst``
(``make breakdown``).

Stage times (s): synth 75, floorplan 8, pdn 21, place 302, scan 62,
cts 140, grt 488, route 3,025, repair 3,893 (one round), fix 585 (one net
split), final 37, gds 19, eco_b 2,548. A's sign-off took about 4,000 s,
most of it the DRC deck (done 3,993 s into the run), beside B's ECO and
B's sign-off.

Why
---

A measurement of full-16's GDS at commit 8e9fff4, made outside this
repository, found about 70 nets on each level over the technology LEF's
antenna limits, which check_antennas and sign-off's antenna check passed.
The kit's LEF gives the pin of ``sky130_fd_sc_hd__diode_2`` an
ANTENNAGATEAREA of 0.4347 um2, equal to its diffusion area, and
check_antennas adds it to the gates of the net. A diode next to a 0.126 um2
gate then cuts the computed ratio to a fifth, where as diffusion it raises
the allowed ratio by only 174 (the technology LEF's slope of 400 per um2
of diffusion). Every other input pin of the cell LEF has a gate area, and
the SRAM's run-time LEF already gave each of its input pins 0.06 um2.

Check of the cause on full-16's layout
--------------------------------------

On the make of commit 8e9fff4 (full-16's flow, same netlist and nets), the
final database with the kit's LEF in it reads 0 antenna nets. Its
final DEF, read with the technology LEF, the copy of the cell LEF without
the diode's gate area and the SRAM's run-time LEF, reads 77 nets with
check_antennas. The measurement's twelve worst nets of A, against the
flow's figures on that DEF::

    net       pin                                                        measured      flow (copy of the LEF)
    net9933   u_mem.u_ref2.u_hi.g_read_port.addr1_q[1]$_DFF_P_/SCD       16142 / 4191  16067.62 / 4190.84  met3
    net9939   u_correlator.u_slide_reader.transport_i[6]$_DFF_P_/SCD     15420 / 4191  15407.40 / 4190.84  met3
    net9940   u_correlator.written[0]$_DFF_PN0_/SCD                       8496 / 2774   8445.52 / 2773.88  met3
    net7876   _76845_/A                                                   8258 / 2774   8241.71 / 2773.88  met3
    net7877   _76844_/A                                                   8217 / 2774   8201.33 / 2773.88  met3
    net10016  u_warp...g_row[2].g_bit[13].g_register.staged$_DFF_P_/SCD  10779 / 3843  10766.79 / 3843.08  met3
    net9904   u_differential.u_magnitude_log.code[2]$_DFF_P_/SCD          9353 / 3843   9266.62 / 3843.08  met4
    net4219   u_mem.u_cur0.u_lo.u_gate0.u_gate_1/SCE                      6678 / 2774   6665.81 / 2773.88  met3
    net4134   u_mem.u_cur0.u_hi.u_gate0.u_gate_1/SCE                      6678 / 2774   6665.81 / 2773.88  met3
    net9925   _44583_/A                                                   9144 / 3843   9106.42 / 3843.08  met3
    net7874   _76851_/A                                                   8220 / 3487   8142.10 / 3486.68  met3
    net8011   _76808_/A                                                   8182 / 3487   8072.25 / 3486.68  met3

The figures agree within 1.4%. The limits show the diodes counted as
diffusion: 2,774 is one diode_2, 4,191 a buf_12 and three diodes.
net9933, net9939, net9940 and net10016 end on the first registers of
scan chains 6, 3, 2 and 4, with about 0.8 to 1.6 mm of met3 into one
0.159 um2 SCD gate; net4219 and net4134 are the test-enable ties of two
port clock gates, which the tree stage's clone shared with its gate 660
um away in x and 380 um in y. B's GDS was not measured here
(B of full-16 was not built on this machine).

What the flow did
-----------------

Global route (0 overflow), ``repair_antennas sky130_fd_sc_hd__diode_2
-iterations 5 -ratio_margin 30``::

    [INFO GRT-0012] Found 1123 antenna violations.
    [INFO GRT-0302] Inserted 476 jumpers for 418 nets.
    [INFO GRT-0015] Inserted 3687 diodes.
    [INFO GRT-0012] Found 263 antenna violations.   (iteration 2: 34 jumpers, 1528 diodes)
    [INFO GRT-0012] Found 116 antenna violations.   (iteration 3: 3 jumpers, 945 diodes)
    [INFO GRT-0012] Found 81 antenna violations.    (iteration 4: 3 jumpers, 693 diodes)
    [INFO GRT-0012] Found 73 antenna violations.    (iteration 5: 5 jumpers, 460 diodes)
    [INFO ANT-0002] Found 6 net violations.
    grt:end ss_100C_1v60 setup WNS -0.087 TNS -0.103, hold WNS 0.218 TNS 0.000 (ns)

The detailed route left 0 violations and 83 antenna nets, most of them
with no diffusion on the violating layer (limit 400) and under 2,774, so
one diode each. The repair round's antenna rounds placed 115 diodes (87,
9, 4, 2, 1 and 1 nets) and left one net, net8165, whose met1 stub into a
nand2 stayed at 782 against 400; the fix stage split it with a buffer,
and its antenna rounds found none. B's ECO rounds placed one diode and
left none. The final databases of A and B read 0 antenna nets with the
copy of the LEF in them, and so did sign-off's antenna check on both.

Trial not taken: the same global-route stage at ``-ratio_margin 10``, on
a copy of this run's tree database (4 threads, scratch folder), inserted
4,561 diodes and 298 jumpers, left 10 nets on the guides and read -0.052
ns at ss (against 7,313, 521, 6 and -0.087 here). It was not routed.

Results
-------

A read SIGNOFF OPEN with every check passed but the cell-area goal::

    PASS  antenna      1 of 1 items passed, 777 s
    PASS  drc          3 of 3 items passed, 3993 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail cell_area_um2: 5.2554e+05 (at most 4.6e+05) [open: ...]
    SIGNOFF OPEN octa (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

B read SIGNOFF OPEN the same way, with 150 ECO changes by sign-off's
count and its antenna check at 0 nets::

    PASS  antenna      1 of 1 items passed, 318 s
    SIGNOFF OPEN octa_b (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

=====================================  ===================  ====================
figure (sign-off)                      full-16 (27bcc6d)    full-17 (8508e9c)
=====================================  ===================  ====================
power, A (mW)                          142.05               142.41
cell area, A (um2)                     508,928              525,542
placed cells, A                        61,267               67,884
antenna diodes, A / B                  822 / -              7,428 / 7,440
cell area, B (um2)                     509,959              526,650
static IR drop, B                      1.86%                1.83%
setup WNS at ss, A / B (ns)            +0.236 / +0.222      +0.173 / +0.180
hold WNS at ss, A (ns)                 +0.179               +0.210
hold WNS at tt, A (ns)                 +0.093               +0.144
hold WNS at ff, A / B (ns)             +0.053 / +0.038      +0.066 / +0.049
B ECO changes (sign-off)               158                  150
static IR drop, A                      1.86%                1.83%
=====================================  ===================  ====================

The diodes take 18,590 um2 of A (7,428 of 2.50 um2) against 2,060 um2
in full-16's flow, so A's cell area grew by 16,614 um2 (3.3%) and the
cell-area goal is missed by 65,542 um2. Setup at ss lost 63 ps, hold at
ff gained 13 ps. The tie cells came to 156 (152 in full-16's flow).

The own checks of the ``make signoff`` recipe, run by hand on both final
databases beside B's sign-off, all passed (status 0): the views of A and
B with 0 faults (``clk_pix`` insertion 6.46 to 7.27 ns at ss in both),
scan shift 8 of 8 chains (one of 898, six of 897 and 129 flops) and the
reset check 4 of 4 on both netlists, B's budget (``scripts/check_eco_b.py``:
151 cells added or resized, 65 added and 86 resized; no flop; hold buffers
0.47% of the cell area, none added by the ECO; macros unchanged) and the
floorplan check of both levels (starting utilization 44.9%, placed 46.6%).
CI (``.ci/run`` in a clean clone of 8508e9c, empty HOME) passed 9 of 9 in
959 s, beside B's sign-off and these checks.

Not run: ``signoff run --release`` on either level (the cell-area goal
is open, so it would fail on it), a measurement of the GDS other than
check_antennas on the databases and on full-16's DEF, and ``make
signoff`` as a target.
