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
two rows, the current row north and the reference row south, and the bands
between them carry no met4 straps of their own. Run full-4 took this
floorplan through a clean detailed route, and A's sign-off finds routing,
DRC, LVS, IR drop and equivalence clean. Setup at the slow corner misses by
2.7 ns, transitions and antennas are unrepaired, and port skew is over its
limit, because the flow has no repair stage on the routed block yet.

![placed strip, run full-4](runs/full-4/placed.png)

## Targets and results

Figures name the run that produced them; runs are recorded in `runs/`. The
RTL is that of commit c6759f5 throughout. Run full-4 took the placement
and global route of run place-14 (scripts of commit d5a6e63) through the
detailed route and GDS with the route script of commit 0b422c6, and its
sign-off of A (`signoff run signoff/octa.toml --record`, every check) came
from `make -j2 signoff` on that build, which then stopped on B's ECO, so
the own checks of A's final netlist and database ran by hand. The stages ran from a build folder
whose earlier stages were kept; their keys match the committed scripts, but
the run was not one `make signoff` from a clean checkout. Revision B has no routed
database yet (see Not done).

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 1,040 cycles per A-line | 1,040 (`bench_cycles_per_aline`) | sign-off of full-4 | met |
| size | about 38,000 cells, LAGS 12 to 20 | 38,232 at LAGS 14 (first synthesis, which set LAGS); 52,525 with the present synthesis | first synthesis, full-4 | LAGS set; the count is an estimate |
| outline | strip about 5:1 from 45% starting utilization | 6,102.30 x 1,223.56 um (4.99:1), 7,466,530 um2, 44.92% (cells, taps and macros over the core, as sign-off counts it) | place-14 | met |
| routing | signals on met1 to met4, no overflow, no violation | global route 410 tracks over, left to the detailed router; detailed route 0 violations in nine passes; sign-off's routing check passes | full-4 | met |
| setup at ss, 12.019 ns, 360 ps uncertainty, 5% OCV | WNS >= 0 at sign-off | -2.696 ns on 312 endpoints (-0.017 ns at the global route's repair; long nets behind small buffers) | full-4 | open |
| hold at every corner, 40 ps (A), 60 ps (B) | WNS >= 0 | A: -0.013 ns at tt on 2 endpoints, -0.011 ns at ff on 3 (scan inputs) | full-4 | open |
| clock | 0.8 ns transition at ss, 0.5 ns at macros; clock-pin slew at tt 150 ps; port skew 0.5 ns | clock-pin slew passes at every corner; port skew 0.656 ns at ss (one of 104 port registers, on the correlator's gated branch) | full-4 | open: port skew |
| max transition | 1.2 ns (A), 0.8 ns (B) | A: 1,005 pins over 1.2 ns at ss (worst 6.8 ns); B's limit on A: 2,535 data and 3 clock nets over 0.8 ns | full-4 | open |
| B ECO | at most 1,500 cells added or resized, no flop added, hold buffers under 8% | repair before routing on full-4: over 3,000 cells resized, added or cloned (2,550 and 271 resized, 371 buffers, 36 clones), 478 data nets left over 0.8 ns; hold met at ff with 60 ps; the detailed route has not converged yet | full-4 | open |
| I/O budgets | 5.4 / 6.0 / 4.8 / 16 ns | in the SDC; the sign-off sdc and constrained checks pass | full-4 | constrained |
| pins | north current, south reference and results, west port, clocks, resets, scan; east empty | held by `scripts/check_floorplan.tcl` | place-14 | met |
| scan | 8 chains (7 on `clk_pix`, 1 on `clk_reg`), shift through every chain | 8 of 8 chains shift | `scripts/scan_shift.sh` on full-4's final netlist | met |
| reset | no control output unknown after reset (four-state) | 4 of 4 checks pass on the netlist | `scripts/reset_xcheck.sh` on full-4's final netlist | met |
| static IR drop | 3% per rail, SRAM at 5 mW, fed at both ends of the met5 straps | 2.69% (VPWR), 2.38% (VGND) at 177.7 mW | full-4 | met |
| antennas | none | 1,205 nets over the ratio, unrepaired | full-4 | open |
| DRC and LVS | clean | clean | full-4 | met |
| equivalence | final netlist equal to the synthesized one | passes | full-4 | met |
| RTL match | final netlist matches the RTL | 14 registers differ, all behind registers that synthesis replaced by a constant 1 | full-4 | open (tool) |
| mutants | 26 of 30, 14 of 20 in control logic | 24 of 30, 19 of 20; the six survivors change no output under legal inputs | full-4 | open, survivors argued |
| coverage | 90% lines and branches | passed | full-4 | met |
| CI time | about 20 minutes | 36 minutes on commit 96f332b, 9 of 9 steps passed (placement about 27 of them) | clean clone, `.ci/run` with an empty HOME | open |

The block is flat, so no flat-timing script across levels is needed.
Open items stand in `signoff/pending` with their figures. `runs/signoff.csv`
holds A's figures from full-4 and B's from full-1 (the first outline).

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

The routed block still misses setup by 2.7 ns at the slow corner, and
1,005 pins exceed 1.2 ns. The last repair saw global-route parasitics, on
which setup nearly met (-0.017 ns), and the extracted wires of a few long
nets behind small buffers are much slower. The next step is a repair stage
on the routed database with the extracted parasitics, ahead of fill:
repair_design and repair_timing, legalization of the changed cells and an
incremental route, as B's ECO already does.

Antennas are unrepaired (1,205 nets). The diode round after the detailed
route stopped twice on GRT-0232 in repair_antennas' incremental global
route, even with congestion allowed, and a trial of the global route's own
round under overflow stopped the same way after 75 minutes. The flow now
only reports antennas.

Port skew at `clk_pix` is 0.656 ns against 0.5 ns, from one port register
on the correlator's gated branch. The tree's insertion is about 8.2 ns at
ss, 3.2 ns of it in the nine-buffer trunk from the west edge.

Revision B has no routed database. Its ECO on full-4 repaired hold and
most transitions before routing, but with over 3,000 cell changes against
its budget of 1,500, because A leaves about 2,500 nets between 0.8 and
1.2 ns or above; A's own repair on the routed block is meant to take those
first. The ECO's detailed route stopped on a pin without an access point
(DRT-1231) until its retry was fixed, and then settled at about 17,300
violations, nearly all shorts on met1 to met3. A second run with the clock
nets free of do-not-touch read the same counts, so the cause is not yet
found. B's sign-off has not been run on an ECO layout.

The floorplan's remaining global-route overflow (410 tracks, at the current
row's west end and in the south band at x = 3,800 um) is left to the
detailed router, which clears it. The placer still splits units across the
reference row (FR-9); synthesis that keeps the units as hierarchy, so that
fences can follow the logic, is the proposed fix. CI takes 36 minutes
against an aim of 20, most of it in timing-driven global placement at
density 0.4.
