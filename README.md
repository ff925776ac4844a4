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
two rows, the current row north and the reference row south. Run full-6
built both levels with one `make -j2 signoff` on a clean checkout (commit
264dab0). Its A routes clean and passes DRC, LVS, equivalence, IR drop
and hold at every corner; setup at ss (-2.17 ns), transitions, antennas
and port skew are open. The estimates before detailed routing had
understated wire capacitance by a factor of 1.5 to 1.9, which is why
setup fell 2.7 ns at the first extraction; run rc-1 (a trial after
full-6, on a later commit) fits the capacitance to the extraction and
reads -0.80 ns at that point instead.

![placed strip, run full-6](runs/full-6/placed.png)

## Targets and results

Figures name the run that produced them; runs are recorded in `runs/`. The
RTL is that of commit c6759f5 throughout. Run full-6 is a fresh clone of
commit 264dab0 in an empty build folder that ran one `make -j2 signoff`:
both levels' sign-offs (`signoff run ... --record`, every check) and the
project's own checks come from it. The flow has moved on since (commits
609c663 to the last): the fitted wire capacitance, tied constant nets,
split clock nets, the clock ports' nets left to the tree stage, and hold
repair at the typical corner. Run rc-1 tried the first two of those
through A's repair stage and sign-off, on a worktree and not from a clean
checkout; its figures are given in the table where they are the best so
far, marked rc-1.

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 1,040 cycles per A-line | 1,040 (`bench_cycles_per_aline`) | full-6 | met |
| size | about 38,000 cells, LAGS 12 to 20 | 38,232 at LAGS 14 (first synthesis, which set LAGS); 52,525 with the present synthesis | first synthesis, full-6 | LAGS set; the count is an estimate |
| outline | strip about 5:1 from 45% starting utilization | 6,102.30 x 1,223.56 um (4.99:1), 7,466,530 um2, 44.92% at placement (cells, taps and macros over the core, as sign-off counts it); 46.19% at sign-off | place-14, full-6 | met |
| routing | signals on met1 to met4, no overflow, no violation | A: no violation, no open, after the repair's new global route (870 tracks over); B: no violation, no open, after its own new global route (912 tracks over) | full-6 | violations met on both levels; overflow open |
| setup at ss, 12.019 ns, 360 ps uncertainty, 5% OCV | WNS >= 0 at sign-off | A: -2.171 ns on 244 endpoints (about 1.1 ns of it the clock tree); B: -2.017 ns on 197 endpoints, the same paths; best so far A -0.765 ns on 28 endpoints with the fitted wire capacitance | full-6; rc-1 | open after three attempts |
| hold at every corner, 40 ps (A), 60 ps (B) | WNS >= 0 | A: met at every corner in both modes (+0.037 ns); B: 1 endpoint at ff misses by 4 ps with 60 ps (timed by the ECO on the old capacitance estimates) | full-6 | A met; B open |
| clock | 0.8 ns transition at ss, 0.5 ns at macros; clock-pin slew at tt 150 ps; port skew 0.5 ns | clock-pin slew passes at every corner; A's port skew 0.602 ns at ss (38 of 104 port registers late); B: port skew 0.595 ns; the ECO's report counts four clock nets over 0.8 ns at ss, which B's frozen tree keeps | full-6 | open: port skew, B's clock nets |
| max transition | 1.2 ns (A), 0.8 ns (B) | A: 389 pins over 1.2 ns at ss (worst 6.15 ns, on a constant net that placement now ties), 13 over their capacitance limit; B: 1,672 pins over 0.8 ns at ss (worst 6.69 ns, the same constant net), 2 over their capacitance limit | full-6 | open |
| B ECO | at most 1,500 cells added or resized, no flop added, hold buffers under 8% | 229 cells added (13 hold buffers, 0.03% of cell area) and 840 resized, 1,069 against 1,500; no flop added; sign-off's frozen check passes | full-6 | budget met |
| I/O budgets | 5.4 / 6.0 / 4.8 / 16 ns | in the SDC; the sign-off sdc and constrained checks pass | full-6 | constrained |
| pins | north current, south reference and results, west port, clocks, resets, scan; east empty | held by `scripts/check_floorplan.tcl` | full-6 (A and B) | met |
| scan | 8 chains (7 on `clk_pix`, 1 on `clk_reg`), shift through every chain | 8 of 8 chains shift on A and on B | `scripts/scan_shift.sh` in full-6's `make signoff` | met |
| reset | no control output unknown after reset (four-state) | 4 of 4 checks pass on A and on B | `scripts/reset_xcheck.sh` in full-6's `make signoff` | met |
| static IR drop | 3% per rail, SRAM at 5 mW, fed at both ends of the met5 straps | A: 2.69% at 178.8 mW; B: 2.71% at 179.2 mW | full-6 | met |
| antennas | none | A: 393 nets over the ratio after 1,426 diodes; B: 400 nets | full-6 | open |
| DRC and LVS | clean | A: DRC clean, LVS clean; B: DRC clean, LVS clean | full-6 | met |
| equivalence | final netlist equal to the synthesized one | A passes; B: passes against A's final netlist | full-6 | met |
| RTL match | final netlist matches the RTL | 14 registers differ, all behind registers that synthesis replaced by a constant 1; the same with signoff 1.6d | full-6 | open (tool) |
| mutants | 26 of 30, 14 of 20 in control logic | 24 of 30, 19 of 20; the six survivors change no output under legal inputs | full-6 | open, survivors argued |
| coverage | 90% lines and branches | passed | full-6 | met |
| CI time | about 20 minutes | 40 minutes on commits 70441d2 and e3aa146, 9 of 9 steps passed each time (placement about 27 of them); the later commits change no file that CI's steps build from except the pending list | clean clones, `.ci/run` with an empty HOME | open |

The block is flat, so no flat-timing script across levels is needed.
Open items stand in `signoff/pending` with their figures. `runs/signoff.csv`
holds both levels' figures from full-6.

## RTL freeze

RTL freeze was declared at commit c6759f5, the RTL of every run from
place-3 to full-6 and rc-1. Since then an RTL change needs a reason from a
report, a review or a failing test, named in its commit. Four such changes
were made, all in run rtl-1 and all through the bench (16 of 16 runs,
1,040 cycles per A-line, the 12-cycle loop assertion of DR-7):

| commit | reason | change |
|---|---|---|
| 1e4d7e9, 40190d2 | sign-off's `rtl` check (registers behind 8 registers with a constant 1 at D) | no register for a bit with a constant input (214 before) |
| 07d5358 | rc-1's worst routed path, the port-1 readers' compander | absolute values in the transport stage, both candidate sums beside the compare |
| dcc6fb1 | full-6's worst path (11.6 ns of data into the correlator's window) | an amplitude copy per lag pair, the window load decided a cycle early |
| c814934 | the worst remaining family on rc-1's placement | the differential unit's reference Booth selects recoded ahead of the register |

The outline stays the one fixed at freeze (die area at most
7,466,531 um2, a goal in both limits files).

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
| `make repair` | extraction of the routed block at every corner, repair of transitions, setup and hold on those parasitics, an incremental route of the changed nets only, then antenna diodes in rounds until none is left (`REPAIR_ROUNDS`, default 1) |
| `make clock_report` | insertion, skew, port-register spread and the non-common clock delay of the 100 worst setup paths, on the tree stage or, with `CLOCK_DB` and `CLOCK_SPEF`, on a routed block (`CLOCK_CORNER`) |
| `make final` | fill and the final database, netlist and DEF |
| `make gds`, `make views` | the GDS, and the hand-off views (abstract LEF, netlist, SDC, and Liberty and SPEF of each corner) |
| `make eco_b`, `make gds_b` | revision B's ECO on A's final database, and B's GDS |
| `make -j2 signoff` | `signoff run` of A (`signoff/octa.toml`) as soon as A's GDS exists, and of B (`signoff/octa_b.toml`) after its ECO; then scan shift and the four-state reset check on both final netlists, B's cell budget, and the floorplan check of both databases |
| `make check_eco_b` | B's cell budget, hold-buffer share, macros and flops against A |
| `make scan_shift`, `make reset_xcheck_final` | shift through every chain, and the four-state reset check, on the final netlist |
| `make check_place`, `make check_floorplan` | the placed database is constrained and supplied; outline and utilization, macro rows, orientation, gaps and their blockages, bands, pin sides, layers |
| `make congestion` | a global route of the placed database with its congestion report, 15 congestion iterations as in the flow (`CONGESTION_ITERATIONS=2` for a quick look) |
| `make reset_xcheck` | four-state reset simulation of the RTL in Icarus, and its self-test |
| `make ci` | the landing checks (`scripts/ci.sh`); this is the test command |

The test command is `make ci`. `build/` may be a link to a cache folder; a
stage re-runs when the content of its inputs changes. The detailed route
starts only from a global route without overflow; `ALLOW_OVERFLOW=1` lets
it start anyway, for a look at where the router leaves its violations.
`DROUTE_END_ITER` bounds the detailed router's passes.

## Not done

No build has yet run all the changes made after full-6 together (commits
609c663 to the last): the next full build from a clean checkout is the
next step.

Setup. In full-6, A misses setup at ss by 2.17 ns on 244 endpoints, all
paths into the correlator's window registers. Two causes were measured:

- The estimates before detailed routing used the extraction rules'
  isolated-wire capacitance (0.113 to 0.118 fF/um); full-5's routed nets
  extracted at 0.17 to 0.22 fF/um. So global route read -0.017 ns and the
  first extraction -2.696 ns, and the repair stage after routing could not
  make up the difference. `flow/lib/wire_cap.tcl` now holds figures fitted
  to the extraction (`scripts/fit_wire_cap.py`, run rc-1). With them, rc-1
  read -0.773 ns at global route and -0.804 ns at the first extraction,
  and the repair stage's estimate was +0.028 ns; its A sign-off read
  -0.765 ns on 28 endpoints (full-6: -2.171 ns on 244), with hold missing
  by up to 0.135 ns at tt on 7 scan endpoints into a macro's output
  register (the repair had loaded ss and ff only; it loads all three
  corners now) and port skew at 1.30 ns. Its tree builder had also put six
  data buffers on the `clk_pix` port net (`-repair_clock_nets`), which
  the tree script now removes before it builds its trunk of clock
  buffers. Setup has now missed in three different
  attempts (repair at global route, repair on the extracted block, fitted
  capacitance); it stays open with rc-1's -0.765 ns as the best figure.
- The clock tree. The clock enters at the west edge, crosses 3.4 mm of
  trunk (3.2 ns at ss) and reaches the registers about 8 ns after the port.
  The register tree and the correlator's gated tree part right after the
  trunk, so some 4.8 ns of each is not common and pays the 5% OCV on both
  sides, and the register tree arrives later than the gated one: about
  1.1 ns of full-6's worst path is the clock. A tree whose branches part
  later, or a gate placed deeper in the register tree, is the next step.

Transitions. 389 pins over 1.2 ns at ss in full-6. The worst (6.15 ns)
is on a net whose driver is a constant, which repair_design leaves
alone; placement now gives such nets' loads ties of their own (five nets,
13 loads). B's ECO cannot touch A's clock tree, and full-6's tree has four
clock nets over B's 0.8 ns; the tree script now splits every clock net
over 0.4 ns on placement estimates in two (63 nets on full-5's placement),
since routed clock nets carried twice their estimated wire capacitance.
That script has only run up to the tree's own repair.

Port skew. 38 of 104 `clk_pix` port registers are up to 0.60 ns late in
full-6, which has no double-width clock net, so full-5's explanation was
wrong. The latest register hangs on a leaf buffer of its own, one stage
deeper than its neighbours; the tree script adds such buffers to
registers left on branch nets.

Antennas. 393 nets break the ratio after 1,426 diodes, because the diodes
come from the wires before the route session's new global route. A second
round places diodes from the new wires. repair_antennas' own round still
stops on GRT-0232 on this floorplan.

Congestion. The first global route overflows by 410 tracks (642 with
the fitted capacitance, whose repairs add 6% of cell area), and the route
session after the repair by 870 to 1,159. The overflow sits in two places:
the middle band at the west end of the current row (x = 1,550 to 1,660
um) and the south band at x = 3,770 to 3,880 um. The placer still splits
units across the reference row (FR-9); synthesis that keeps the units as
hierarchy, so that fences can follow the logic, is the proposed fix.

Route of a changed database. Closing the macro outlines on met1 and met2
cleared full-5's shorts and LVS faults at `u_mem.u_cur0.u_lo` (full-6).
In rc-1, whose route session overflowed by 1,159 tracks, the detailed
route ended at 12 violations, and sign-off found 6 met1 shorts and one
LVS fault where a clock net cuts through the south-east corner of
`u_mem.u_ref1.u_hi`. A trial that routed the clock nets from scratch
left the same clock net there and a data net through the south-west
corner of `u_mem.u_cur0.u_lo` (53 violations at its 16th pass, when it
was stopped). Both corners are the two congestion spots, so the cause is
the full channel round them, and congestion relief there is the fix.

Revision B. Full-6's ECO stayed within its budget (1,069 cells against
1,500, hold buffers 0.03% of cell area) and B routes clean and passes
DRC, LVS, equivalence with A, the frozen items and IR drop. It inherits
A's setup miss and port skew. It timed its changes with the rule
capacitance, so its own estimate of 280 data nets over 0.8 ns became
1,672 pins at sign-off, and one hold endpoint misses by 4 ps at ff; the
fitted capacitance and the repair at tt apply to it as to A. Four of A's
clock nets are over 0.8 ns by the ECO's count, and B may not touch the
tree; A's tree stage now splits such nets. B is to be rebuilt on the next
A.

CI takes 40 minutes against an aim of 20, most of it in timing-driven
global placement at density 0.4.
