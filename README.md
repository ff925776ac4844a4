# Whydah-OCTA

Whydah-OCTA is the complex-differential angiography engine of a swept-source
OCT processor, hardened as a sky130hd block at 83.2 MHz. It takes the current
A-line (1,024 complex depth pixels) from the spectral block on the north edge
and the matching A-line of the previous repeated B-scan from the frame-store
controller on the south edge, one A-line period early. For each A-line it
measures the axial shift with a bank of 14 amplitude correlators, fits the
peak to 1/16 pixel, resamples the current A-line with a four-tap cubic
kernel, and emits an 8-bit decorrelation and an 8-bit amplitude per pixel,
one pixel per cycle. Ten 512x32 SRAMs hold three reference and two current
A-lines. The block is not signed off. The ten macros stand unrotated in
two rows, the current row north and the reference row south. Run full-5
built both levels from a clean checkout, through a new repair stage on the
routed block, B's ECO and both sign-offs. A's DRC, IR drop and
equivalence hold from full-4, and one net now runs inside a macro corner.
The repair stage of that run timed the nets it changed with wire-load
models, so setup and transitions came out worse than before it. That is fixed in the flow since, and checked on the
routed database with five of the sign-off checks only (run repair-2).

![placed strip, run full-5](runs/full-5/placed.png)

## Targets and results

Figures name the run that produced them; runs are recorded in `runs/`. The
RTL is that of commit c6759f5 throughout. Run full-5 built both levels from
a fresh clone in an empty build folder: `make route` at commit c5ba572, then
`make -j2 signoff` at commit 5a15f70, whose changes all lie after the
detailed route, so `make` kept the first part. Its sign-offs of A and B
(`signoff run ... --record`, every check) and the project's own checks
come from that build. The flow has changed since (the repair's parasitics
source, no double width on clock nets, clock nets rerouted where the repair
changed them), and those changes are checked only on the routed database
of run repair-2, with five sign-off checks.

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 1,040 cycles per A-line | 1,040 (`bench_cycles_per_aline`) | full-5 | met |
| size | about 38,000 cells, LAGS 12 to 20 | 38,232 at LAGS 14 (first synthesis, which set LAGS); 52,525 with the present synthesis | first synthesis, full-5 | LAGS set; the count is an estimate |
| outline | strip about 5:1 from 45% starting utilization | 6,102.30 x 1,223.56 um (4.99:1), 7,466,530 um2, 44.92% at placement (cells, taps and macros over the core, as sign-off counts it) | place-14, full-5 | met |
| routing | signals on met1 to met4, no overflow, no violation | A: 2 met2 shorts of one net at a macro corner after the repair's new global route (1,004 tracks over); full-4, before the repair stage existed, routed clean; B: 8 clock nets left open and 1 met3 spacing, all on A's double-width clock nets, and 10 shorts of one net at the same macro corner | full-5 | open |
| setup at ss, 12.019 ns, 360 ps uncertainty, 5% OCV | WNS >= 0 at sign-off | A: -6.930 ns on 324 endpoints, behind a `buf_1` repeater that the repair sized on wire-load models (full-4 without repair: -2.696 ns); B: -9.313 ns on 140 endpoints, behind the same repeaters | full-5 | open |
| hold at every corner, 40 ps (A), 60 ps (B) | WNS >= 0 | A: -0.141 ns at tt on 1 scan endpoint; B: 17 endpoints at ff (-0.035 ns) and 13 at tt (-0.040 ns) with 60 ps | full-5 | open |
| clock | 0.8 ns transition at ss, 0.5 ns at macros; clock-pin slew at tt 150 ps; port skew 0.5 ns | clock-pin slew passes at every corner; A's port skew 0.601 ns at ss (37 of 104 port registers late, after double width on eight clock nets) | full-5 | open: port skew |
| max transition | 1.2 ns (A), 0.8 ns (B) | A: 523 pins over 1.2 ns at ss (worst 8.35 ns, the same repeater); B: 1,664 pins over 0.8 ns at ss (worst 10.16 ns); 2 clock nets at 1.04 and 0.96 ns, which the frozen tree keeps | full-5 | open |
| B ECO | at most 1,500 cells added or resized, no flop added, hold buffers under 8% | 116 cells added (7 hold buffers, 0.01% of cell area) and 946 resized, 1,062 against 1,500; no flop added; sign-off's frozen and goals checks and `scripts/check_eco_b.py` pass | full-5 | budget met; its repair is to be redone |
| I/O budgets | 5.4 / 6.0 / 4.8 / 16 ns | in the SDC; the sign-off sdc and constrained checks pass | full-5 | constrained |
| pins | north current, south reference and results, west port, clocks, resets, scan; east empty | held by `scripts/check_floorplan.tcl` | full-5 (A and B) | met |
| scan | 8 chains (7 on `clk_pix`, 1 on `clk_reg`), shift through every chain | 8 of 8 chains shift on A and on B | `scripts/scan_shift.sh` in full-5's `make signoff` | met |
| reset | no control output unknown after reset (four-state) | 4 of 4 checks pass on A and on B | `scripts/reset_xcheck.sh` in full-5's `make signoff` | met |
| static IR drop | 3% per rail, SRAM at 5 mW, fed at both ends of the met5 straps | A: 2.66% (VPWR), 2.37% (VGND) at 178.8 mW; B: 2.67%, 2.38% | full-5 | met |
| antennas | none | A: 357 nets over the ratio after 1,426 diodes (full-4: 1,205); B: 391 nets | full-5 | open |
| DRC and LVS | clean | A: DRC clean; LVS fails on the same net's wire inside the macro edge (11 faults); B: LVS fails on the same macro corner (3 faults) and on the 8 open clock nets; DRC finds 1 met3 spacing on one of those clock nets and 41 minimum-area shapes on met3 and met4 | full-5 | open |
| equivalence | final netlist equal to the synthesized one | A passes; B: passes against A's final netlist | full-5 | met |
| RTL match | final netlist matches the RTL | 14 registers differ, all behind registers that synthesis replaced by a constant 1 | full-5 | open (tool) |
| mutants | 26 of 30, 14 of 20 in control logic | 24 of 30, 19 of 20; the six survivors change no output under legal inputs | full-5 | open, survivors argued |
| coverage | 90% lines and branches | passed | full-5 | met |
| CI time | about 20 minutes | 37 minutes on commit 5a15f70, 9 of 9 steps passed (placement about 27 of them) | clean clone, `.ci/run` with an empty HOME | open |

The block is flat, so no flat-timing script across levels is needed.
Open items stand in `signoff/pending` with their figures. `runs/signoff.csv`
holds both levels' figures from full-5.

## RTL freeze

RTL freeze is declared at commit c6759f5, the RTL of every run from place-3
on. From here an RTL change needs a reason from a report, a review or a
failing test, named in its commit. None has been made. The synthesis
script changed after the freeze (arrays kept word by word), which leaves
the RTL as it was.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `octa` |
| `model/` | reference model (`octa_model_pkg`) and a print-free model of the SRAM macro |
| `tb/` | self-checking top-level bench, 12 runs |
| `tests/cases/` | generated speckle A-line pairs and their generator |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys synthesis, the OpenROAD stages of A (`flow/octa/`), B's ECO (`flow/octa_b/`), procedures and the route of a changed database shared by both (`flow/lib/`) |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations of `octa` (A) and `octa_b` (B), the locked limits, `pending` |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, verification |
| `runs/` | run table and records with layout pictures |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout, the sky130A PDK with `sky130_fd_sc_hd` and
`sky130_sram_macros`, and the machine's `signoff` command, which is the
project's sign-off; only `SIGNOFF PASS` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | the flow through placement, a database per stage under `build/octa/` |
| `make scan`, `cts`, `grt`, `route` | scan stitching by placement, clock tree, global and detailed routing |
| `make repair` | extraction of the routed block at ss and ff, antenna diodes, repair of transitions, setup and hold on those parasitics, and a new route of the data nets (`REPAIR_ROUNDS`, default 1) |
| `make final` | fill and the final database, netlist and DEF |
| `make gds`, `make views` | the GDS, and the hand-off views (abstract LEF, netlist, SDC, and Liberty and SPEF of each corner) |
| `make eco_b`, `make gds_b` | revision B's ECO on A's final database, and B's GDS |
| `make -j2 signoff` | `signoff run` of A (`signoff/octa.toml`) as soon as A's GDS exists, and of B (`signoff/octa_b.toml`) after its ECO; then scan shift and the four-state reset check on both final netlists, B's cell budget, and the floorplan check of both databases |
| `make check_eco_b` | B's cell budget, hold-buffer share, macros and flops against A |
| `make scan_shift`, `make reset_xcheck_final` | shift through every chain, and the four-state reset check, on the final netlist |
| `make check_place`, `make check_floorplan` | the placed database is constrained and supplied; outline and utilization, macro rows, orientation, gaps and their blockages, bands, pin sides, layers |
| `make congestion` | a global route of the placed database with its congestion report (`CONGESTION_ITERATIONS=2` for a quick look) |
| `make reset_xcheck` | four-state reset simulation of the RTL in Icarus, and its self-test |
| `make ci` | the landing checks (`scripts/ci.sh`); this is the test command |

The test command is `make ci`. `build/` may be a link to a cache folder; a
stage re-runs when the content of its inputs changes. A global route that
overflows by more than 500 tracks goes on to sign-off with a warning, so
that every class of violation is seen (`ALLOW_OVERFLOW=0` stops it there),
and `DROUTE_END_ITER` bounds the detailed router's passes.

## Not done

Timing. Full-5's repair stage timed the nets it changed with wire-load
models, because only the SPEF gave the resizer parasitics, so its long-net
repeaters came out as `buf_1` and setup at ss fell to -6.93 ns (full-4,
before the stage, -2.70 ns). The repair script now sets placement as the
source for changed nets. Run repair-2 repeated the stage on the same
routed database. Its route converged to 0 violations in 13 passes, and
five sign-off checks on it read setup -3.18 ns on 262 endpoints, 377 pins
over 1.2 ns and hold met at every corner, against the repair's own
estimate of -0.24 ns: the new global route (789 tracks over) sends nets
round the crowded middle band. A second round (`REPAIR_ROUNDS=2`) and a
complete build with sign-off of both levels on this flow are the next
run. The worst slew pin (`_56340_/A`, 6.4 ns) sits on a 1,067 um net
along the south edge behind an `o21a_1` that neither repair buffered, for
a reason not yet found.

Port skew and B's clock nets. The delay cell in front of
`u_correlator.window[2][2]` takes in the one early register of full-4.
Full-5 also routed the eight slowest clock nets at double width, for B's
0.8 ns limit on clock nets, which B cannot repair. The global router
dropped the rule on the worst of them, which stayed at 1.04 and 0.96 ns,
and the tree's balance moved, so that 37 of 104 port registers came out up
to 0.6 ns late. That step is out of the repair again. The two clock nets
need a second driver at their far end, or a tree built with more margin
on its long branches.

Antennas. 357 nets break the ratio after 1,426 diodes, because the diodes
come from the wires before the new global route. A second round places
diodes from the new wires. repair_antennas' own round still stops on
GRT-0232 on this floorplan.

Routing at the current row's west end. The new global route after repair
overflows by 789 to 1,197 tracks (410 before), most in the middle band at
x = 1,400 to 2,100 um, where the repair's diodes and larger cells go and
legalization moves cells up to 213 um. Full-5's two shorts (one net, A)
and ten (one net, B) lie there, where routes enter the corner of
`u_mem.u_cur0.u_lo` on met1 and met2 and LVS sees them touch the macro's
own metal. Routing obstructions over the macro outlines, clear of their
pin strips, are the planned fix. The placer still splits units across the reference row (FR-9);
synthesis that keeps the units as hierarchy, so that fences can follow
the logic, is the proposed fix.

Revision B. Full-5's ECO stayed within its budget (1,062 cells against
1,500) but inherits A's problems: its repair also timed its changes on
wire-load models, its hold repair then met 60 ps only on those estimates
(17 endpoints miss at ff after routing), and its route left A's eight
double-width clock nets open. Both causes are fixed in the scripts, and B
is to be rebuilt on the next A. Two clock nets of A's tree are at 1.04 and
0.96 ns at ss, and B may not touch the tree, so A has to bring them under
0.8 ns.

CI takes 37 minutes against an aim of 20, most of it in timing-driven
global placement at density 0.4.
