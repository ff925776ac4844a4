rc-1: wire capacitance fitted to the extraction
================================================

Why setup fell 2.7 ns between global and detailed route
-------------------------------------------------------

Full-4 and full-5 (the same stages up to the detailed route) read setup
WNS -0.017 ns at ss on the global route's estimates and -2.696 ns on the
routed block's extraction. The same worst routed path
(``u_peak.window_used`` to ``u_correlator.window[0][7]``) was timed in two
OpenROAD sessions on full-5's databases, one on ``grt.odb`` with
``estimate_parasitics -global_routing`` and one on ``route.odb`` with the
route stage's SPEF, both at ss only. Every net of the path carried 1.3 to
2.0 times the estimated wire capacitance once routed (pF, from
``report_net``)::

    net        global route   routed SPEF
    net9593    0.2099         0.3141
    net9592    0.0486         0.0717
    _01377_    0.0554         0.0889
    _01341_    0.0304         0.0514
    _01340_    0.0390         0.0735
    net9164    0.0308         0.0436
    net8515    0.0520         0.0688
    net12784   0.1454         0.2419
    _02279_    0.0229         0.0453

The path's arrival went from 17.32 ns to 21.06 ns, and its launch clock
from 7.11 to 8.21 ns, since the clock wires were estimated the same way.

The flow's capacitance per micron came from the kit's extraction rules as
a wire with one neighbour on each side at the table's middle spacing:
0.113 to 0.118 fF/um on met1 to met4. ``scripts/fit_wire_cap.py`` reads
full-5's final DEF (each net's length on each layer) and sign-off's SPEF
of each corner (each net's total capacitance) and fits one figure per
layer by least squares over the 42,630 routed nets of 5 um or more::

    #   max      42630    8.5%  met1 0.183 fF/um met2 0.170 fF/um met3 0.217 fF/um met4 0.169 fF/um
    #   nom      42630    7.7%  met1 0.177 fF/um met2 0.151 fF/um met3 0.210 fF/um met4 0.159 fF/um
    #   min      42630    7.0%  met1 0.157 fF/um met2 0.137 fF/um met3 0.183 fF/um met4 0.149 fF/um

(the third column is the median error of a single net's fitted
capacitance). The figures are 1.5 to 1.9 times the rule's, since vias,
wires above and below, and dense neighbours all add. They are committed as
``flow/lib/wire_cap.tcl`` (commit 609c663), which every stage now uses
through ``set_kit_rc``; met5 keeps the rule figure.

Constant nets
-------------

The worst slew pin of full-4 and repair-2, ``_56340_/A`` at 6.4 ns, sits
on the 1,067 um net ``_12622_`` behind an ``o21a_1``. ``report_constant``
finds that gate's output at 1 with ``scan_en`` and ``scan_mode`` free (its
inputs trace back to tie cells), and repair_design leaves constant nets
alone. A walk over full-5's routed nets of more than 150 um found five
such nets driven by gates, over 0.8 ns on placement estimates (1.29 to
2.88 ns). Placement now gives each load of such a net a tie cell of its
own and removes the gates left without loads (commit 0d8534a)::

    constant net _12467_ (_56182_/Y = 0, 1.096 ns): 3 loads tied
    constant net _12472_ (_56187_/X = 0, 1.292 ns): 3 loads tied
    constant net _12474_ (_56189_/Y = 1, 2.061 ns): 2 loads tied
    constant net _12622_ (_56339_/X = 1, 2.582 ns): 2 loads tied
    constant net _13776_ (_57696_/Y = 0, 2.134 ns): 3 loads tied
    constant nets: 13 loads tied, 13 gates without loads removed

The run
-------

A worktree at commit 0d8534a (fitted capacitance and tied constant nets,
without the clock-net split of commit 70441d2) ran ``make THREADS=6
route`` into an empty build folder (``/var/cache/octa-x``), placement at 4
threads, side by side with full-6.

=============================  ==================  ==================
stage                          full-5 (rule caps)  rc-1 (fitted caps)
=============================  ==================  ==================
standard-cell area at place    451,404 um2         478,037 um2
setup WNS at place (estimate)  (see place-14)      +0.007 ns
after the tree, before repair  -0.193 ns           -0.851 ns
after the tree's repair        +0.055 ns           +0.062 ns
global route overflow          410                 642
after the global route repair  -0.017 ns           -0.773 ns
first extraction (routed)      -2.696 ns           -0.804 ns
=============================  ==================  ==================

The global route's estimate and the first extraction now agree within
31 ps; with the rule figures they were 2.68 ns apart. The tree stage
(before the split of commit 70441d2)::

    cts tree: ss_100C_1v60 setup WNS -0.851 ns TNS -15.482 ns, hold WNS -1.029 ns TNS -61.619 ns
    cts repaired: ss_100C_1v60 setup WNS 0.062 ns TNS 0.000 ns, hold WNS 0.245 ns TNS 0.000 ns
    cts repaired: ff_n40C_1v95 setup WNS 4.451 ns TNS 0.000 ns, hold WNS 0.091 ns TNS 0.000 ns

The global route overflowed by 642 tracks, over the flow's limit of 500,
and went on (``ALLOW_OVERFLOW=1``); its repair took 53 minutes::

    grt: total overflow 642 (left to the detailed router up to 500)
    grt: ss_100C_1v60 setup WNS -0.773 ns TNS -20.999 ns, hold WNS 0.077 ns TNS 0.000 ns
    grt: ff_n40C_1v95 setup WNS 4.047 ns TNS 0.000 ns, hold WNS -0.004 ns TNS -0.004 ns
    route: 4 violations after detailed route
    [INFO ANT-0002] Found 1064 net violations.

Stage times (s): place 1546, scan 86, cts 254, grt 3185, route 3224 (at 6
threads), repair 3237, final 44.

The same worktree then ran ``make THREADS=6 -j2 signoff``. Repair stage::

    repair: before ss_100C_1v60 setup WNS -0.804 ns TNS -3.488 ns, hold WNS 0.227 ns TNS 0.000 ns
    repair: before 63 slew and 3 capacitance violations
    repair: 1217 antenna diodes placed
    max displacement          118.4 u
    repair: after ss_100C_1v60 setup WNS 0.028 ns TNS 0.000 ns, hold WNS 0.227 ns TNS 0.000 ns
    repair: after ff_n40C_1v95 setup WNS 4.098 ns TNS 0.000 ns, hold WNS 0.052 ns TNS 0.000 ns
    repair: after 50 slew and 2 capacitance violations
    route: wires of 60102 data nets destroyed
    route: global route overflow 1159
    route: 12 violations after detailed route
    [INFO ANT-0002] Found 371 net violations.

The route session's detailed route reached 22 violations at its 14th pass
and then wandered between 4 and 44 until its 64th: shorts of
``clknet_0_u_differential.gated_clk``, whose wire from the first route,
kept as every clock wire was, runs on met1 along the bottom edge of
``u_mem.u_ref1.u_hi`` inside the outline that the session closes
(``repair_1_route.drc.rpt-15.rpt``)::

    type: Short
    srcs: inst:u_mem.u_ref1.u_hi.u_macro net:clknet_0_u_differential.gated_clk
    bbox = (3829.4300, 220.7600) - (3829.5700, 248.4700) on Layer met1

Commit d54bfc3 therefore routed the clock nets again as well in A's
repair. A trial of that script on rc-1's repaired database (route session
at 4 threads, outside ``make``) disproved it: the new global route
overflowed by 1,180 tracks and the detailed route stood at 53 violations
from its 14th to its 16th pass, when it was stopped, again with
``clknet_0_u_differential.gated_clk`` through the corner of
``u_mem.u_ref1.u_hi`` and with ``_00141_`` through the south-west corner of
``u_mem.u_cur0.u_lo`` (``route.drc.rpt-15.rpt``). The clock net's driver
stands east of the macro (x = 3,911 um) and one load south of it (y = 175
um, the macro's bottom edge at 184.56 um), so its route rounds the
macro's south-east corner, in the south band's congestion spot; ``_00141_``
rounds the corner at the west end of the middle band, the other spot. The
change was taken out again (commit b4a0ee2).

Sign-off of A
-------------

``signoff run signoff/octa.toml --record`` in the worktree::

    OPEN  slack        fail setup/func/ss_100C_1v60: -0.76465 ns (at least 0), u_correlator.u_slide_reader.
                       u_compander.half_q[1]$_DFF_PN0_/Q to ...code[1]$_DFF_PN0_/D; 28 of 12853 endpoints miss,
                       by 3.378 ns in all
                       fail hold/func/tt_025C_1v80: -0.13456 ns, u_differential.u_reference_power.carry_row[31]
                       $_DFF_P_/Q to u_mem.u_ref1.u_lo.dout0_q[25]$_DFF_P_/SCD; 7 of 12847 endpoints miss
                       fail hold/func/ff_n40C_1v95: -0.067417 ns, the same path; 6 endpoints miss
                       fail hold/func/ss_100C_1v60: -0.003054 ns, the same path; 1 endpoint misses
    OPEN  electrical   fail slew/func/ss_100C_1v60: 259 pins over; worst place12999/A 3.208 ns (at most 1.2)
                       fail capacitance/func/ss_100C_1v60: 6 pins over; worst place13534/X 540.4 fF (at most 353.4)
    OPEN  clocks       fail port_skew/func/ss_100C_1v60/clk_pix: 1.2968 ns (at most 0.5),
                       u_input.ref_data_q[17]$_DFF_P_/CLK at 10.02, mean 8.722; 52 of 104 port registers over
                       fail port_skew/func/tt_025C_1v80/clk_pix: 0.72007 ns (at most 0.5); 42 of 104 over
    OPEN  antenna      fail nets: 371 nets break an antenna rule
    OPEN  routing      fail rules/Short/met1: 6 ... clknet_0_u_differential.gated_clk and
                       inst:u_mem.u_ref1.u_hi.u_macro at 3835.710 203.040 um ...
    OPEN  lvs          fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 1 faults at the macro's edge:
                       a wire touches its inner met1 at (3835.71, 193.18)
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN octa (not signed off): 21 passed; open: mutants, rtl, routing, antenna, lvs, slack,
          clocks, electrical

(OPEN rather than FAIL for routing and LVS because the worktree's pending
list still had full-5's rows for them.) Figures: cell area 526,171 um2
(full-6: 493,226), utilization 46.64%, IR drop 2.58% at 182.3 mW.

The launch clock of the worst path passes six ``buf_8`` and ``buf_12``
(``wire15926`` to ``wire15921``) between the ``clk_pix`` port and the
tree's root, one of them at 0.86 ns and 350 fF. They are absent from
rc-1's placed database and present in its tree-stage database: the tree
builder's ``-repair_clock_nets`` put them on the 3.4 mm port net, which
with the fitted capacitance it finds too long, and the tree script's trunk
then had two clock buffers instead of nine. (Commit e3aa146 first blamed
placement's repair_design and was reverted.) The tree script now removes
such data buffers from the port nets before it builds the trunk. Hold missed at tt, a corner the repair
stage did not load; it loads all three now (commit 0602274). Port skew
rose to 1.30 ns (``u_input.ref_data_q[17]`` at 10.02 ns against a mean of
8.72 ns): the tree was built on the fitted capacitance, and its insertion
delay at ss grew from about 8 to about 10 ns.

The same ``make -j2 signoff`` had started B's ECO when it was stopped, to
land the session; B was not built on rc-1.

Congestion of the first global route (``rc-1/congestion.png``, one pixel a
4.6 um square, yellow to red up to 8 tracks over): the same two spots as
before, the west end of the middle band (x = 1,550 to 1,660 um) and the
south band at x = 3,770 to 3,880 um.

The clock-net split (commit 70441d2) ran only in a scratch tree stage on
full-5's scan database with the fitted capacitance: 63 nets split in three
passes, register clock-pin slew at ss 0.189 ns, and the tree's repair took
setup at ss from -2.407 to +0.031 ns and hold at ff to +0.092 ns.

The tree script of commit 70441d2 plus the removal of data buffers from
the clock ports' nets then ran on the placement of the CI clone of
e3aa146 (whose placement script is the present one), in a scratch folder
outside ``make``::

    cts: clk_pix port net: 6 data buffers removed (wire15926 wire15925 wire15924 wire15923 wire15922 wire15921)
    cts: clk_pix trunk of 9 buffers over 3333 um
    cts: 56 clock nets split
    cts tree: ss_100C_1v60 setup WNS -0.680 ns TNS -8.162 ns, hold WNS -0.788 ns TNS -30.311 ns
    cts repaired: worst register clock-pin slew at ss_100C_1v60 0.156 ns (u_regs.reg_rdata[6]$_DFFE_PN0P_/CLK)
    cts repaired: ss_100C_1v60 setup WNS 0.056 ns TNS 0.000 ns, hold WNS 0.282 ns TNS 0.000 ns
    cts repaired: ff_n40C_1v95 setup WNS 4.443 ns TNS 0.000 ns, hold WNS 0.100 ns TNS 0.000 ns
