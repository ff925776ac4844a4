Runs
====

One row per run that decided something. Timing is setup at ss_100C_1v60
(WNS and TNS of ``clk_pix``, in ns), from the stage named; hold, overflow
and DRC are blank until the stage that measures them has run.

=========  ==========  =========  =========  ===========  ======  ==========  ===========  ========================
run        commit      stage      WNS        TNS          hold    overflow    DRC          std-cell area (um2)
=========  ==========  =========  =========  ===========  ======  ==========  ===========  ========================
place-1    c4fb62f     placement  -8.423     -530.964                                      458,358
place-2    b225685     placement  -2.210     -152.522                                      462,749
place-3    c6759f5     placement  -0.449     -2.279                                        487,043
grt-1      trial       global     -1.041     -19.842      0.099   260,442
place-4    c6759f5     placement  -0.658     -2.669               192,072                  456,766
full-1     3180e40     sign-off   -4.487     -1128        -0.331  205,855     699,985
place-5    3e3edba     placement  +0.857     0                    22                       439,306
full-2     16c7dfc     sign-off   -2.906     -132.6       -0.051  372         1,410
place-6    trial       global     +0.281     0                    15,442 (q)
place-7    0fee7f8     global     +0.853     0                    8,381                    447,041
place-8    see record  global     +0.704     0                    6,223
place-9    see record  placement  -3.664     -166.489
place-10   see record  placement  -8.885     -778.433
full-3     515b989     detailed   -1.380     -58.506              9,977       29,563*
place-11   see record  global     +0.801     0                    3,680
place-12   see record  global     +0.410     0                    2,669
place-13   see record  global     +0.515     0                    1,900
drt-13     7fb3c93     detailed                                   1,900       16,047*
place-14   d5a6e63     global     -0.017     -0.046       0.101   410                      451,404
full-4     0b422c6     sign-off   -2.696     -354.5       -0.013  410         0            477,570
repair-1   see record  detailed                                   1,050       2,329*
full-5     5a15f70     sign-off   -6.930     -284.7       -0.141  1,004       2            494,835
repair-2   50551c8     sign-off*  -3.178     -261.6       +0.015  789         0            
full-6     264dab0     sign-off   -2.170     -156.5       +0.037  870         0            493,226
rc-1       0d8534a     sign-off   -0.765     -3.378       -0.135  1,159       12           526,171
place-15   2e2acb7     placement  +0.158     0                    90                       485,538
rtl-1      dcc6fb1     placement  +1.233     0                                             469,439
grt-2      8814cf7     global     -0.825     -9.505       -0.028  943
eco-1      6a64cc6     detailed*  +0.028     0            +0.052              12           
full-7     21bb2a7     sign-off*  +0.939     0            -0.071  118         0            515,957
grt-3      c229ad3     global     +0.049     0            +0.083  0                        508,564
views-1    20b1a93     views      +0.561     0            -0.013
tb-5       8cf935c     mutants
full-8     2edf14c     sign-off*  +0.879     0            +0.066  118         0            516,155
fix-1      66c7973     detailed*  +0.864     0            +0.022              0            
ant-1      c07cbd1     global*    -0.107     -0.133       +0.093  0           0            
full-9     2ccefe8     sign-off*  +0.692     0            +0.031  0           0            511,720
b-eco-3    750257b     eco*       +0.692
b-fix-1    45349cf     detailed*  +0.686     0            +0.035              0            
b-fix-2    8f61d9c     sign-off*  +0.686     0            +0.035              0            512,930
full-10    49d63f2     sign-off   +0.692     0            +0.031  0           0            511,720
mut-11     b09f950     mutants
proof-1    f1d7ae2     proofs
full-11    f1d7ae2     sign-off   +0.692     0            +0.031  0           0            511,720
bd-1       see record  breakdown                                                           511,720
place-16   08d49f1     global     +0.191     0            +0.074  0                        510,349
place-17   6444e3b     global     +0.026     0            +0.045  0                        482,723
place-18   see record  global     +0.037     0            +0.071  0                        476,795
proof-2    a3c67ac     proofs
full-12    08d49f1     sign-off   +0.907     0            +0.054  0           0            513,600
full-13    6444e3b     sign-off   +0.632     0            +0.036  0           0            485,200
tb-6       62a9419     mutants
full-14    0ca393e     sign-off   +0.558     0            +0.067  0           0            490,931
tb-7       4329de9     mutants
full-15    1ea3f60     sign-off   +0.476     0            +0.087  0           0            502,990
tb-8       9c91856     mutants
tb-9       e1c112c     mutants
full-16    27bcc6d     sign-off   +0.236     0            +0.053  0           0            508,928
full-17    8508e9c     sign-off   +0.173     0            +0.066  0           0            525,542
=========  ==========  =========  =========  ===========  ======  ==========  ===========  ========================

full-1's timing is sign-off's, on extracted parasitics of a detailed route
that did not converge; its DRC column is the router's own count, and hold is
the worst of A's corners. Run cts-2 (a tree script trial on full-1's scan
database) is in its record only.

grt-1 took its timing from the clock-tree stage before the global route; its
netlist is the trial one that predates the three-stage arg-max. The overflow
of place-4 comes from the same quick global route of its placement.

place-5 is the first placement of the outline counted as sign-off counts
utilization (6,102 x 1,226 um); its overflow comes from the quick global
route of ``make congestion``. full-2 takes place-5 through routing with five
detailed-route passes; its timing is sign-off's on extracted parasitics, its
DRC column the router's own count.

Runs place-6 to place-13 take their timing from placement and their
overflow from the flow's global route, except
place-6, whose overflow comes from a quick global route with two congestion
iterations (marked q); place-6 ran with the first two-row script, which commit 0fee7f8
replaced by swapping the rows. place-8 is place-7 with a 300 um opening in
the reference row and density 0.5, the scripts of the commit that records
it; place-9 and place-10 add fences that the flow did not keep. full-3
takes place-8 through the detailed route with its overflow left to the
router; its timing is the global route's without repair, and it was
stopped after three passes (marked \*, the router's own count). place-11
widens the reference row's other gaps to 120 um, place-12 lowers the
placement density to 0.4, and place-13 splits the height evenly between
the middle and south bands. drt-13 ran the detailed router on place-13's
global route and was stopped after three passes (marked \*). place-14 drops
the met4 straps inside the bands; its timing and hold are the global
route's after repair. full-4 takes place-14 through the detailed route
and A's sign-off; its timing is sign-off's, its DRC column the router's own
count (sign-off's DRC is clean too), and hold the worst of A's corners.

repair-1 is the repair stage's first trial on full-4's routed database
(script of commit 5a15f70 before two of its steps were added); its
overflow comes from the new global route of the data nets, and its DRC
column is the router's own count at the sixth pass of the earlier route of
only the changed nets, which was stopped (marked \*). full-5 builds both
levels from a clean checkout through the repair stage; its timing is A's
sign-off, its overflow that of the global route after repair, its DRC
column the router's own count (sign-off's DRC is clean, its routing check
finds the same 2 shorts), and hold the worst of A's corners. repair-2
repeats full-5's repair stage with the parasitics source set; its timing
comes from five sign-off checks only (marked \*), on a database outside
``make``.

full-6 is the first build of both levels from one ``make -j2 signoff`` on
a clean checkout; its timing is A's sign-off, its overflow that of the
route session after the repair, its DRC column the router's own count
(sign-off's DRC, routing and LVS are clean on both levels), and hold the
worst of A's corners. rc-1 runs the fitted wire capacitance and the tied
constant nets in a worktree (two make invocations, not a clean
checkout); its timing is A's sign-off, its DRC column the count at which
the route session's detailed route ended (clock-wire shorts in a macro
outline), hold the worst of A's corners.

place-15 and rtl-1 take their timing from placement, place-15 its
overflow from ``make congestion`` on the placed block (before the scan,
tree and repair cells). rtl-1 places the RTL of dcc6fb1 with the placement
script of rc-1. grt-2 is the global-route stage on rc-1's placement with
the new tree; its hold is the worst corner (tt), its overflow that of the
stage's last global route. eco-1 is the repair stage on a copy of rc-1's
routed database; its timing is the repair's estimate on placement
parasitics for the changed nets (marked \*), its DRC column the router's
count after the incremental route. full-7 builds the present flow through
both sign-offs in a worktree (three make invocations, global route held
with ``ALLOW_OVERFLOW=1``); its setup and hold come from the final
database extracted again with the clock nets renamed (marked \*), since
sign-off's parasitics dropped the inner nodes of about 800 clock nets; its
overflow is the global route's after repair and its DRC column the
router's count.

views-1 builds the hand-off views of both revisions and reads each back
with the tool that uses it. Its timing is OpenSTA's on A's views, made from
a copy of full-8's detailed-routed database before the repair stage, and
its hold is the worst corner (tt). B's views, made from full-7's B
database, fail the read-back on that run's clock net names.

full-8 is the first full build with the clock net names apart from their
buffers; its timing and hold are sign-off's (hold the worst corner of A, ff,
with 40 ps). Its stages up to the detailed route come from a clean clone of
747d168, its repair stage stopped in round 3 and round 2's database was
carried on by hand, so it is marked as not one ``make signoff``. fix-1 is the
fix stage run by hand on a copy of full-8's repair database; its figures are
the flow's extraction. ant-1 is a trial of antenna repair at the global
route on a copy of full-9's global-route database; its timing is the global
route's estimate and its DRC the detailed router's count.

full-9 ran every stage on the inputs of commit 2ccefe8 from a clean clone,
but its make was restarted twice in the same folder (see its record); its
figures are A's sign-off, hold the worst corner (ff, with 40 ps). b-eco-3
is a probe of B's ECO with a wider transition margin; its figures are the
ECO's own, on A's extraction and estimates. b-fix-1 is the fix stage's
split tried by hand on full-9's routed B; its figures are the flow's
extraction of B, hold at ff with 60 ps. b-fix-2 is the same step as
``make eco_b`` now runs it, on full-9's routed B, with B's sign-off (not
recorded in ``runs/signoff.csv``); its figures are that sign-off's, area
the cell area.

full-10 is release 1.0: one make from a clean clone of commit 49d63f2,
with A's sign-off run again by hand after the kernel killed it for lack
of memory (see its record). Its figures are A's sign-off, hold the worst
corner (ff, with 40 ps); B's are setup +0.686, hold +0.035 ns and 512,930
um2. ``release-1.0.rst`` holds the release bars' runs on its databases.

full-16 and the runs before it judged antennas with the kit's cell LEF,
which gives the antenna diode a gate area, so their antenna figures count
each diode as gate; on full-16's layout the present check finds 77 nets
(design review, AN-1). full-17 is the first run judged with the diode as
diffusion only; its figures are A's sign-off, hold the worst corner (ff,
with 40 ps).

tb-5 runs only sign-off's lock, design, bench, coverage and mutants checks
on the bench of commit 8cf935c, so it has no timing or layout figures. It
catches 24 of 30 mutants over all modules and 19 of 20 in control logic,
as before it.

Records: ``place-1.rst``, ``place-2.rst``, ``place-3.rst``, ``grt-1.rst``,
``place-4.rst``, ``full-1.rst``, ``cts-2.rst``, ``place-5.rst``,
``full-2.rst``, ``place-6.rst`` to ``place-10.rst``, ``full-3.rst``, ``place-11.rst``, ``place-12.rst``, ``place-13.rst``, ``place-14.rst`` (with drt-13), ``full-4.rst``, ``repair-1.rst`` (with
B's ECO trial b-eco-2), ``full-5.rst``, ``repair-2.rst``, ``full-6.rst``, ``rc-1.rst``, ``cts-3.rst``, ``place-15.rst``, ``rtl-1.rst``,
``grt-2.rst``, ``eco-1.rst``, ``full-7.rst``, ``grt-3.rst``, ``views-1.rst``,
``tb-5.rst``, ``full-8.rst``, ``fix-1.rst``, ``ant-1.rst``, ``full-9.rst``, ``b-eco-3.rst``, ``b-fix-1.rst``, ``b-fix-2.rst``, ``full-10.rst``, ``release-1.0.rst``,
``mut-11.rst``, ``proof-1.rst``, ``full-11.rst``, ``release-1.1.rst``, ``tb-6.rst``, ``full-14.rst``,
``tb-7.rst``, ``full-15.rst``, ``tb-8.rst``, ``tb-9.rst``, ``full-16.rst``,
``full-17.rst``.
