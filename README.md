# Whydah-OCTA

Whydah-OCTA is the complex-differential angiography engine of a swept-source
OCT processor, hardened as a sky130hd block at 83.2 MHz. It takes the current
A-line (1,024 complex depth pixels) from the spectral block on the north edge
and the matching A-line of the previous repeated B-scan from the frame-store
controller on the south edge, one A-line period early. For each A-line it
measures the axial shift with a bank of 14 correlators of amplitude, less
the mean amplitude of the reference, against the reference, fits the peak to 1/16
pixel, resamples the current A-line with a four-tap cubic kernel, and emits
an 8-bit decorrelation and an 8-bit amplitude per pixel, one pixel per
cycle. Ten 512x32 SRAMs hold three reference and two current A-lines. The
ten macros stand unrotated in two rows, the current row north and the
reference row south. Revision B is A's routed database with a hold and
transition ECO on top.

Both levels are laid out by the flow of commit 8508e9c from the RTL of
commit 438a64a (run full-17, record `runs/full-17.rst`) and read SIGNOFF
OPEN: every check passes but the cell-area goal, 525,542 um2 on A
against 460,000, which stays open after three attempts. Neither level is
signed off. Power is 142.41 mW on A, under its 155 mW goal. Antennas are
judged with the antenna diode counted as diffusion only (design review,
Antenna review): full-16's layout of the same RTL, whose antenna check
passed in sign-off, has 77 nets over the limits by that measure, and
full-17 none. The
figures in this README are full-17's unless a run is named; its
sign-offs ran on the layout of commit 8508e9c, with documents only
changed after it.

The last release is 1.1 (commit f1d7ae2, run full-11, record
`runs/release-1.1.rst`), which read SIGNOFF OPEN on the mutant bar alone.
It holds two faults that later RTL mends, RX-1 and RX-2 (design review,
Registration and crossing review); RX-3 came to light with RX-1's fix and
RX-4 with RX-3's. It was laid out with the antenna check that counted
each diode as gate (AN-1), and its GDS was not measured again, so it may
hold antenna violations like full-16's. Release
1.2 is not made. Since release 1.1 each macro port is clocked through a
gate enabled by its chip select (commit 08d49f1, run full-12), and the
arithmetic arrays are mapped for area with buf_8 bus repeaters (commit
6444e3b, run full-13). Power came down from 172.94 to 142.41 mW. Cell
area came down from 511,720 to 485,200 um2 in full-13, was 508,928 um2
with the mends (full-16) and is 525,542 um2 with the antenna diodes
(design review, Power and area review and Antenna review).

| final layout of A, without fill (run full-17) | placed A (run full-17) |
|---|---|
| ![final layout of A, run full-17](runs/full-17/layout.png) | ![placed A, run full-17](runs/full-17/placed.png) |

The final picture leaves out fill and taps, the met1 rails and signal
met1 and met2. It shows the rows, the ten macros, the cells, signal met3
and met4, the met4 and met5 straps, and the clock nets of `clk_pix` (trunk
dark, leaves light) and `clk_reg` in their own colours.

## Power and area against release 1.1

Runs full-12 and full-13 were the candidates for release 1.2, each a
clean clone and one `make -j2 signoff`, run beside each other and beside
trials; full-14, full-15, full-16 and full-17 are the layouts of the mended RTL, full-17 with antennas judged
with the diode as diffusion only. Figures are
sign-off's for A unless named; the breakdown is `scripts/breakdown.py` on
each run (tables of full-11 in `runs/bd-1/breakdown.rst`, of full-14,
full-15, full-16 and full-17 in `runs/full-14/` to `runs/full-17/`).

| figure | goal | release 1.1 (full-11) | full-12 (08d49f1) | full-13 (6444e3b) | full-14 (0ca393e) | full-15 (1ea3f60) | full-16 (27bcc6d) | full-17 (8508e9c) |
|---|---|---|---|---|---|---|---|---|
| power (mW) | at most 155.0 | 172.94 | 139.48 | 139.57 | 139.71 | 140.57 | 142.05 | 142.41 |
| clock network / sequential / combinational (mW) | | 27.15 / 24.57 / 25.05 | 27.43 / 24.62 / 24.83 | 28.62 / 24.69 / 23.66 | 28.01 / 24.97 / 24.13 | 29.33 / 25.06 / 23.58 | 30.07 / 25.30 / 24.09 | 30.15 / 25.29 / 24.37 |
| macros, Liberty part + 5 mW each (mW) | | 46.17 + 50 | 12.60 + 50 | 12.60 + 50 | 12.60 + 50 | 12.60 + 50 | 12.60 + 50 | 12.60 + 50 |
| cell area (um2) | at most 460,000 | 511,720 | 513,600 | 485,200 | 490,931 | 502,990 | 508,928 | 525,542 |
| registers / synthesized logic / synthesized buffers and inverters (um2) | | 167,945 / 196,682 / 37,815 | 167,945 / 196,642 / 37,871 | 167,945 / 191,372 / 20,604 | 168,354 / 193,648 / 21,282 | 170,632 / 201,872 / 22,095 | 172,687 / 203,947 / 22,503 | 172,687 / 203,947 / 22,503 |
| placement's buffers and upsizing (um2) | | 62,418 | 61,652 | 56,402 | 58,278 | 58,177 | 58,924 | 58,924 |
| clock tree, delay cells, gates and clones (um2) | | 32,394 | 33,872 | 35,079 | 34,153 | 35,944 | 36,728 | 36,728 |
| hold buffers (um2) | | 2,552 | 3,173 | 2,392 | 2,452 | 2,502 | 2,492 | 2,472 |
| antenna diodes (um2) | | 2,185 | | | 2,210 | 2,107 | 2,057 | 18,588 |
| synthesized / placed cells | | 53,206 / 60,083 | 53,238 / 60,299 | 49,725 / 57,222 | 50,472 / 60,406 | 52,708 / 62,762 | 53,340 / 61,267 | 53,340 / 67,884 |
| `clk_pix` insertion at ss, mean (ns) | | 6.94 | 6.79 | 7.09 | 6.82 to 7.51 (range) | 6.90 to 7.44 (range) | 6.63 to 7.19 (range) | 6.76 to 7.27 (range) |
| register arrival spread at ss (ns) | | 0.66 | 0.67 | 0.64 | 0.69 | 0.55 | 0.56 | 0.51 |
| setup WNS at ss (ns) | >= 0 | +0.692 | +0.907 | +0.632 | +0.558 | +0.476 | +0.236 | +0.173 |
| hold WNS at ff (ns) | >= 0 | +0.031 | +0.054 | +0.036 | +0.067 | +0.087 | +0.053 | +0.066 |
| B ECO cells added or resized | at most 1,500 | 166 | 121 | 146 | 120 | 118 | 154 | 147 |
| mutants, all / control | 26 of 30, 14 of 20 | 25 / 19 | 26 / 17 | 26 / 17 | 26 / 17 | 26 / 16 | 26 / 16 | 26 / 16 |

The antenna-diode row is left blank where a run has no breakdown table.
The power
goal is met. The cell-area goal is missed by 65,542 um2 (14.2%) in
full-17, whose layout of the same netlist adds 6,606 antenna diodes
(16,531 um2) once a diode counts as diffusion only (design review, AN-1),
by 48,928 um2 (10.6%) in full-16, whose RTL adds a compander on the reference stream and an M
register per reference buffer (66 flops and 5,938 um2 over full-15), by
42,990 um2 in full-15, whose RTL adds the mean subtraction, signed products
and wider sums (81 flops and 12,059 um2 over full-14), by 30,931 um2 in full-14,
whose RTL has 15 more flops and the lag-range compare, and by 25,200 um2
in full-13, after three attempts recorded in the design
review's Power and area review: area mapping of the whole design (31,600
um2 less at synthesis, but 1.06 ns short at the global route, run
place-16), area mapping of the arithmetic arrays with buf_8 bus repeaters
(full-13), and a smaller clock tree, where four-leaf gate clones broke
the 0.8 ns clock limit and a balance at the tree nodes saved 5,900 um2 at
the global route without being routed yet (runs place-17 and place-18).
What holds the rest in full-17 is the 6,409 scan flops that the RTL fixes
(172,700 um2), the mapped logic (226,000 um2), the repeaters of the buses
along the 6 mm macro rows (59,000 um2), the clock tree (37,000 um2) and
the antenna diodes (18,600 um2).
Full-12 and full-13 read FAIL on that goal because `tb/pending` then held
no row for it; full-14 to full-17 read OPEN. The make times of these runs
are not release figures, since each shared the machine.

## Targets and results

The table gives run full-17's figures, the layout of commit 8508e9c
(record `runs/full-17.rst`). Figures name the run
that produced them; runs are recorded in `runs/`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 1,040 cycles per A-line | 1,040 (`bench_cycles_per_aline`) | full-17 | met |
| size | about 38,000 cells, LAGS 12 to 20 | 38,232 at LAGS 14 (first synthesis, which set LAGS); 53,340 with the present synthesis, 67,884 placed (7,428 of them antenna diodes) | first synthesis, full-17 | LAGS set; the count is an estimate |
| outline | strip about 5:1 from 45% starting utilization; die area at most 7,466,531 um2 | 6,102.30 x 1,223.56 um (4.99:1), 7,466,530 um2; 44.9% at the start, 46.6% placed after routing, without fill | full-17 | met |
| routing | signals on met1 to met4, no overflow, no violation | global route 0 tracks over before and after its repair; A and B: no violation, no open | full-17 | met |
| setup at ss, 12.019 ns, 360 ps uncertainty, 5% OCV | WNS >= 0 | A +0.173 ns, B +0.180 ns | full-17 | met, estimate: the SRAM has only a typical Liberty view, used at every corner with a 10% derate |
| hold at every corner, 40 ps (A), 60 ps (B) | WNS >= 0 | A +0.210 / +0.144 / +0.066 ns, B +0.190 / +0.125 / +0.049 ns at ss / tt / ff | full-17 | met, estimate: the SRAM has only a typical Liberty view, used at every corner with a 10% derate |
| clock | 0.8 ns transition at ss, 0.5 ns at macros; clock-pin slew at tt 150 ps; port registers within 0.5 ns of the mean | A and B: clock pins 96 ps; port registers within 0.242 ns (A) and 0.243 ns (B) of the mean; register arrivals spread 0.51 ns; `clk_pix` insertion 6.76 to 7.27 ns at ss, 3.86 to 4.16 at tt, 2.54 to 2.72 at ff | full-17 | met, estimate: the SRAM has only a typical Liberty view, used at every corner with a 10% derate |
| max transition | 1.2 ns (A), 0.8 ns (B) | A and B: none over at any corner (A after its fix step split 1 net, B after its fix step added 3 buffers) | full-17 | met |
| B ECO | at most 1,500 cells added or resized, no flop added, hold buffers under 8% | 147 cells added or resized by the ECO, 150 by sign-off, 151 with the fix step's buffers and the routes' antenna diode (`scripts/check_eco_b.py`: 65 added, 86 resized), no flop, no hold buffer added (0.47% of cell area with the tree's delay cells); sign-off's frozen and size checks pass | full-17 | met |
| I/O budgets | 5.4 / 6.0 / 4.8 / 16 ns | in the SDC; the sdc and constrained checks pass | full-17 | met |
| pins | north current, south reference and results, west port, clocks, resets, scan; east empty | `scripts/check_floorplan.tcl` passes on A and B | full-17 | met |
| scan | 8 chains (7 on `clk_pix`, 1 on `clk_reg`), shift through every chain | A and B: 8 of 8 chains (one of 898, six of 897 and 129 flops) | `scripts/scan_shift.sh` on full-17 | met |
| reset | no control output unknown after reset (four-state) | RTL of 438a64a, A and B: 4 of 4 | `scripts/reset_xcheck.sh` on tb-9 and full-17 | met |
| hand-off views | both levels, read back by the tools that use them | A and B: 0 faults (LEF and Liberty in a chip top, netlist, SPEF and SDC of both modes at 3 corners, GDS) | full-17 | met |
| static IR drop | 3% per rail, SRAM at 5 mW, fed at both ends of the met5 straps | A 1.83%, B 1.83%; power 142.4 mW (A) on the workload | full-17 | met, estimate: each SRAM taken at 5 mW, and its typical Liberty view at every corner |
| antennas | none | A and B: none by check_antennas, in the flow and in sign-off, with the antenna diode counted as diffusion only (the run-time copy of the cell LEF in the databases) and each SRAM input at 0.06 um2 of gate; 7,428 diodes (A) and 521 jumpers. Full-16's layout reads 77 nets by the same check. The metal inside the SRAMs is not judged, since their LEF states none | full-17 | met, by check_antennas; the GDS itself was not measured here |
| DRC and LVS | clean | A and B: DRC and LVS clean | full-17 | met |
| equivalence, RTL match | final netlist equal to the synthesized one, and matching the RTL | A and B pass (the RTL match proves all but 175 of 6,469 register next states, and 64 random runs of 20,000 cycles show no difference) | full-17 | met |
| gate-level simulation | the bench on both netlists, from random starts and all ones | A and B pass (24 of 24) | full-17 | met |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 and 16 of 20; survivors answered in runs proof-2, tb-6, tb-7 and tb-9 | full-17, tb-9 | met |
| coverage | 90% lines and branches | 100% lines, 99.76% branches | tb-9, full-17 | met |
| power and cell area goals | at most 155.0 mW; at most 460,000 um2 | 142.41 mW; 525,542 um2 (A), 526,650 um2 (B) | full-17 | power met, estimate: each SRAM taken at 5 mW, and its typical Liberty view; cell area open |
| CI time | about 20 minutes | 9 of 9 steps passed in 959 s (commit 8508e9c, beside run full-17's B sign-off), 366 s (commit 19016a6, alone), 518 s (commit 5301949, alone), 824 s (commit 7b88ba0, beside run full-15's sign-off) and 990 s (commit e2a80d6, beside two sign-offs and two release runs), clean clones, empty HOME; earlier 515 to 1,434 s | CI | met |

The block is flat, so no flat-timing script across levels is needed.
`runs/signoff.csv` holds both levels' figures from full-17's sign-offs.

## Open items

Both limits files carry two goals, power at most 155.0 mW and cell area at
most 460,000 um2, about 10% under release 1.1's A. The SRAM model, both
limits files and the open-items list `tb/pending` are locked; the bench,
model and test vectors are not, so that they could follow the mends. The
open items stand in `tb/pending`, whose rows the lock's list allows (its
one row `*` lets any item of either level stand open); sign-off takes one
list only, so there is no `signoff/pending`.

| key | figure or reason |
|---|---|
| `octa:goals:cell_area_um2`, `octa_b:goals:cell_area_um2` | 525,542 um2 (A) and 526,650 um2 (B) in run full-17, 508,928 um2 (A) in run full-16 before the antenna diodes, 485,200 um2 (A) in run full-13 before the mends, against 460,000; missed after three attempts. `tb/pending`, which is locked, still gives full-12's and full-13's figures |

The power goal is met (142.41 mW in full-17), and the mutants check
passes on the present RTL. Release 1.2, a clean-clone `make signoff` with
nothing beside it and `signoff run --release` on A and B, has not run;
with the cell-area goal open, the release runs would fail.

## RTL freeze

RTL freeze was declared at commit c6759f5, the RTL of every run from
place-3 to full-6 and rc-1. Since then an RTL change needs a reason from a
report, a review or a failing test, named in its commit. Nine such changes
were made, four in run rtl-1, one for power and four for faults found in the
laid-out RTL, all through the bench (1,040 cycles per A-line, the 12-cycle
loop assertion of DR-7):

| commit | reason | change |
|---|---|---|
| 1e4d7e9, 40190d2 | sign-off's `rtl` check (registers behind 8 registers with a constant 1 at D) | no register for a bit with a constant input (214 before) |
| 07d5358 | rc-1's worst routed path, the port-1 readers' compander | absolute values in the transport stage, both candidate sums beside the compare |
| dcc6fb1 | full-6's worst path (11.6 ns of data into the correlator's window) | an amplitude copy per lag pair, the window load decided a cycle early |
| c814934 | the worst remaining family on rc-1's placement | the differential unit's reference Booth selects recoded ahead of the register |
| 08d49f1 | breakdown bd-1: the macro clock pins took 46 mW, both ports clocked in every cycle, selected 0 to 38% of the time | a clock gate on each macro port, enabled by its chip select (locked bench 16 of 16, sign-off's equivalence in runs full-12 and full-13) |
| a1f8280 | design review RX-1: tissue shifted by more than a few pixels was measured at the end lag nearest zero, and the tracked centre walked to 0 | every lag sums over the same current pixels, those whose lag positions all lie inside the reference (bench 12 of 12 with the model and vectors changed to match, run full-14) |
| a1f8280, 0ca393e | design review RX-2: the settings and status crossings reloaded their held data during the sender's reset, under a capture on the far side | each launch qualified by a flop that the sender's reset clears and that sets after its release; launch guard assertions (bench 12 of 12, run full-14) |
| 1ea3f60 | design review RX-3: tissue that fades with depth pulled the arg-max to the shallow end lag, and the tracked centre ran away by H pixels a line | the current amplitude less the mean amplitude of the last complete current A-line enters the products, sums 27 bits offset by 2^26 (bench 12 of 12 with the model and vectors changed to match, run tb-7; layout run full-15) |
| 27bcc6d, 438a64a | design review RX-4: the first tissue A-line after a dark A-line was scored with M near 0 and ran to the shallow end lag, and the centre left the tissue for several A-lines | M is the mean amplitude of the A-line's own reference, formed as the reference is written and kept per reference buffer; 438a64a writes the reset of the M registers as a loop for Icarus, with a byte-identical netlist (bench 12 of 12 with the model, bench and vectors changed to match, run tb-9; layout run full-16) |

The outline stays the one fixed at freeze (die area at most
7,466,531 um2, a goal in both limits files).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `octa` |
| `model/` | reference model (`octa_model_pkg`) and a print-free model of the SRAM macro |
| `tb/` | self-checking top-level bench, 12 runs, and the locked list of open items (`pending`) |
| `tests/cases/` | generated speckle A-line pairs and their generator |
| `tests/mutants/` | proofs of the mutant survivors: one patch per mutation, the proof script, its models and scopes |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys synthesis, the OpenROAD stages of A (`flow/octa/`), B's ECO (`flow/octa_b/`), procedures and the route of a changed database shared by both (`flow/lib/`) |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations of `octa` (A) and `octa_b` (B) and the locked limits |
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
| `make scan`, `cts`, `grt`, `route` | scan stitching by placement, clock tree (with a test-enable tie for each clock-gate clone), global routing with its repair and antenna repair (jumpers, else diodes), and detailed routing; every stage reads the run-time cell LEF without the antenna diode's gate area (`flow/lib/antenna_lef.py`) |
| `make repair` | extraction of the routed block at every corner, repair of transitions, setup and hold on those parasitics, an incremental route of the changed nets only, then antenna diodes in rounds until none is left; up to `REPAIR_ROUNDS` rounds (default 3), ending at the first round that finds nothing to repair |
| `make fix` | a buffer halfway along each data net that the repair rounds leave over the 1.2 ns transition limit or an antenna ratio on the extraction, and a detailed route of the changed nets (`flow/octa/fix.sh`, which B's stage runs too at 0.8 ns) |
| `make clock_report` | insertion, skew, port-register spread and the non-common clock delay of the 100 worst setup paths, on the tree stage or, with `CLOCK_DB` and `CLOCK_SPEF`, on a routed block (`CLOCK_CORNER`) |
| `make final` | fill and the final database, netlist and DEF |
| `make gds`, `make views` | the GDS, and the hand-off views of both levels (abstract LEF, netlist, the SDC of each mode, and Liberty and SPEF of each corner) |
| `make views_check` | each view read back by the tool that uses it: LEF and Liberty in a chip top in OpenROAD, netlist, SPEF and SDC in OpenSTA, GDS in KLayout |
| `make eco_b`, `make gds_b` | revision B's ECO on A's final database, its incremental route, the fix step at B's 0.8 ns limit on B's own extraction, and B's GDS |
| `make -j2 signoff` | `signoff run` of A (`signoff/octa.toml`) as soon as A's GDS exists, and of B (`signoff/octa_b.toml`) after its ECO; then the views' read-back, scan shift and the four-state reset check on both final netlists, B's cell budget, and the floorplan check of both databases |
| `make check_eco_b` | B's cell budget, hold-buffer share, macros and flops against A |
| `make scan_shift`, `make reset_xcheck_final` | shift through every chain, and the four-state reset check, on the final netlist |
| `make check_place`, `make check_floorplan` | the placed database is constrained and supplied; outline and utilization, macro rows, orientation, gaps and their blockages, bands, pin sides, layers |
| `make congestion` | a global route of the placed database with its congestion report, 15 congestion iterations as in the flow (`CONGESTION_ITERATIONS=2` for a quick look) |
| `make reset_xcheck` | four-state reset simulation of the RTL in Icarus, and its self-test |
| `make mutant_proofs` | the survivor proofs and their self-test (outside CI; up to 900 s a survivor, `PROOF_SECONDS` to change it) |
| `make ci` | the landing checks (`scripts/ci.sh`); this is the test command |

The test command is `make ci`. `build/` may be a link to a cache folder; a
stage re-runs when the content of its inputs changes. The detailed route
starts only from a global route without overflow; `ALLOW_OVERFLOW=1` lets
it start anyway, for a look at where the router leaves its violations.
`DROUTE_END_ITER` bounds the detailed router's passes.

## Not done

Neither level is signed off. Run full-17, the layout of the present RTL
and flow, passes every check on both levels but the cell-area goal, which
is open. Its make shared the machine with a make of full-16's flow and a
global-route trial, and its sign-offs ran by hand with the commands of
`make signoff` but not the target (see its record). `signoff run
--release` has not run on full-17's databases; on full-16's, at commit
f41e65b, it failed on the cell-area goal alone for A (29 checks passed)
and B (30 passed), but full-16's layout breaks the antenna rule on 77
nets by the present check (design review, AN-1), which its sign-off did
not see. Release 1.1 (commit f1d7ae2, run full-11) ships
from the same routed databases as release 1.0, with one open item on both
levels, the mutant bar, and holds faults RX-1 and RX-2. Release 1.2 is not
made.

Mutants. On the present RTL (commit 438a64a) sign-off's mutants check
passes: 26 of 30 against 26, and 16 of 20 in control logic against 14
(runs tb-9 and full-16). No mutant of the present draw lies in the new M
logic, so the tests of M are shown to fail only on the RTL before it. In release 1.1 it caught 25 of 30, with a `tool:`
row. Every survivor is answered by the project's own proofs
(`tests/mutants/prove.sh`, records `runs/proof-2.rst`, `runs/tb-6.rst` and
`runs/tb-7.rst`; survivors 21 and 100 again in `runs/tb-9.rst`, on the
present RTL) or listed with its reason. The numbers are those of the
present draw, except that the draw calls 21 mutant 20.

| survivor | status |
|---|---|
| 13, REF0L read not suppressed under a write (12 in release 1.1) | listed miss: the proof fails at the A-line buffers' scope, whose free inputs let a read and a write meet; the framing argument is not proved |
| 21, `u_input.ref_sob_q` without reset (20) | proved at the input stage's scope |
| 27, `u_peak.pending_sob` hold path inverted (26) | proved at the peak tracker's scope |
| 28, `u_peak.launch` without reset (27) | listed miss: undecided after 1,800 s at the scope of the peak tracker and its readers |
| 100, `slide_allowed` range term inverted (control) | listed miss: fails at the correlator's scope; after a fly-back with a low centre the mutant changes the read timing, and no run shows whether the queue still fills in time |
| 107, CUR1L port-0 clock gate always open (control) | listed miss: only the macro clock pin changes, and the macros are cut out of every scope; with a model of the macro in scope the mutant differs only when `scan_mode` rises during a read |
| 108, `u_peak.slope_negative` loaded outside the divider's start (control) | proved at the peak tracker's scope: the register differs for one cycle in which nothing reads it |
| 109, REF1H port-1 clock gate always open (control) | listed miss: as 107 |

No new test answers 13, 28, 100, 107 or 109, although the bench is no
longer locked. For 13, 107 and 109 the reason above says why no test at
the ports sees them. For 28 (`launch` loads 0 at the first edge inside
the reset, and its readers are held by the same reset) and 100 (a count
of the latencies puts the first slide-in code in the queue before the
first shift) the reasons in the verification notes, Mutants, are hand
arguments, not runs, and no test was tried in this revision.

Bench weaknesses. Without delays, only the RTL launch guard sees a settings
copy loaded during the register reset, because the pixel side has already
captured the copy when the reset's first `clk_reg` edge comes; sign-off's
mutant runs leave assertions out. The status sweep and the two-field copy
aim their resets by the handshake's present timing, so a change of the
synchronizers would turn their hits into chance. The engine is tested at
LAGS 14 only, since the bench may not override parameters; LAGS 12 to 20
are covered by the model self-check alone (run tb-9: worst error 0.175
pixel against the 4/16 bound on the speckle vectors, the +60.4 B-scan
included, 0.1875 on the fraction sweep, 0.40 pixel against the 1-pixel bound on the fading tissue and
on the tissue after dark A-lines, at every LAGS). The committed fading-tissue seed
was chosen because its -1.5 B-scan runs away on the RTL before RX-3's
mend at every LAGS; the first seed tried stayed on its shift at LAGS 12 to 16 under raw
products.

Dark A-lines inside a B-scan. The peak tracker has no confidence test, so
a dark A-line (noise alone) inside a B-scan may step the centre at random,
and tissue after it can then lie outside the lag range. At the start of a
B-scan the sob reloads the centre from c0, so dark A-lines ahead of it do
not matter, and that is the case the bench holds to a pixel. Of the
after-dark tests, only the boundaries run's B-scans at -6.5 pixels and the
self-check of each tissue A-line as the first after blank ones fail by
their own bound on the earlier rule for M. The twelve back-to-back
after-dark B-scans of the limits run fail there only through the
comparison with the model (run tb-9). The limits run now takes about
1.95 ms of simulated time against the bench's 2.5 ms watchdog.

Cell area. 525,542 um2 in full-17, of which 18,588 um2 are antenna
diodes (508,928 in full-16 before them, 485,200 in full-13 before the
mends), against 460,000 after three attempts (see Power and area against release
1.1). The
balance at the tree nodes of run place-18 is the next step, 5,900 um2 at
the global route, but it has not been routed or signed off. Its patch,
`runs/place-18/node_balance.patch`, is outside the flow and CI; it was made
for the tree script of commit 6444e3b and applies unchanged at commit
438a64a (`git apply --check`).

Antennas. check_antennas in the flow and in sign-off reads the
databases, whose cell LEF is the run-time copy without the diode's gate
area, so both judge a diode as diffusion only (design review, AN-1). The
global route's repair at a 30% margin places 7,313 diodes and 521
jumpers, and the detailed route then leaves 83 nets, which the repair
round's rounds and one split close (run full-17). A margin of 10% placed
4,561 diodes and left 10 nets on the guides in a trial that was not
routed; fewer diodes are the next step for the area goal. Two things are
not judged: the metal inside the SRAMs on their input pins, which their
LEF does not state (each input counts as a 0.06 um2 gate), and the GDS
itself, which no check here measures; on full-16's layout the present
check reproduced a measurement of its GDS to within 1.4% on its twelve
worst nets. Met4, the top signal layer, can have no jumper, so a long
met4 run into a gate relies on diodes and the fix stage's split.

Clock balance. Register arrivals spread 0.51 ns at ss after routing in
full-17 (0.56 ns in full-16). The repair mends the hold misses that this
makes, and port registers stay within 0.25 ns of the mean, but the design review's
proposals for a port-register branch off the root (CK-1) and balance from
a global route of the clock nets (CK-6) are not done.

Estimates. The global route reads setup about 0.5 ns worse at ss than the
extraction after the detailed route (full-15: -0.002 against +0.519 ns;
full-16: +0.001 at the end of the global route's repair against +0.209 ns
at the start of the routed repair; full-17: -0.087 against +0.194 ns).
A new fit of the wire capacitance to full-11's routed nets came within 5%
of the figures in use (run place-16), so the cause lies elsewhere. At ff
the flow's own extraction read hold about 50 ps lower than sign-off in
full-14 (A +0.017 against +0.067 ns, B -0.003 against +0.046 ns), and
equal to the picosecond in full-15 (A +0.087, B +0.070 ns) and for B in
full-16 (+0.038 ns); the cause of the difference was not examined.

Views. The views of both levels were read back without a fault in
full-17's own checks.
