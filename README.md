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
two rows, the current row north and the reference row south.

Run full-7 built the present RTL, placement, clock tree and route flow
through both levels' sign-offs (commit 21bb2a7, in a worktree with an
empty build folder and three `make` invocations, not yet one `make
signoff` on a clean clone). A routes with one detailed route and no
violation, repairs only 166 cells afterwards, ends with 2 antenna nets
(393 in full-6) and passes routing, DRC and LVS. Extracted with the whole
clock wire it meets setup at ss by +0.939 ns (-2.171 ns in full-6) and
misses hold by up to 71 ps at ff. Most of its sign-off did not run,
because the clock tree script gave each buffer's output net the buffer's
own name, which the netlist reader refuses and SPEF cannot express; that
is fixed (commit cf3d2ac) and needs the next full build.

![placed strip, run full-7](runs/full-7/placed.png)

## Targets and results

Figures name the run that produced them; runs are recorded in `runs/`.
Run full-7 ran the RTL, flow and bench of commit 21bb2a7 (the RTL changes
below, regions and keep-outs in placement, the tree built from queries,
repair at global route, one detailed route, an incremental repair and
antenna rounds after it). Later commits change the clock tree's net
names, list the SRAMs' address and mask pins as macro pins for sign-off,
and the documents; they have not run through a full build. Where full-7's
sign-off could not judge an item because of the net names, the figure
comes from the same final database extracted again with the clock nets
renamed (marked "renamed"), which is the project's own reading and not a
sign-off. Run full-6 (commit 264dab0, one `make -j2 signoff` on a clean
clone) is the last complete sign-off of both levels.

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 1,040 cycles per A-line | 1,040 (`bench_cycles_per_aline`) | full-7 | met |
| size | about 38,000 cells, LAGS 12 to 20 | 38,232 at LAGS 14 (first synthesis, which set LAGS); 53,216 with the present synthesis | first synthesis, rtl-1 | LAGS set; the count is an estimate |
| outline | strip about 5:1 from 45% starting utilization; die area at most 7,466,531 um2 | 6,102.30 x 1,223.56 um (4.99:1), 7,466,530 um2; 46.1% at placement as sign-off counts it | place-14, full-7 | met |
| routing | signals on met1 to met4, no overflow, no violation | A: no violation, no open; global route 118 tracks over (gcells at the reference macros' upper edges), so the detailed route started with `ALLOW_OVERFLOW=1` | full-7 | violations met; overflow open |
| setup at ss, 12.019 ns, 360 ps uncertainty, 5% OCV | WNS >= 0 at sign-off | A: +0.939 ns (renamed); sign-off's own figure rests on dropped clock nodes | full-7 | met on the project's reading; sign-off open |
| hold at every corner, 40 ps (A), 60 ps (B) | WNS >= 0 | A: -0.009 / -0.061 / -0.071 ns at ss / tt / ff (renamed) | full-7 | open |
| clock | 0.8 ns transition at ss, 0.5 ns at macros; clock-pin slew at tt 150 ps; port skew 0.5 ns | worst clock net 0.599 ns at ss, clock pins 0.150 ns at ss; port registers spread 0.913 ns at ss (renamed) | full-7 | open: port skew |
| max transition | 1.2 ns (A), 0.8 ns (B) | A: 207 pins over 1.2 ns at ss (worst 2.11 ns), 2 over their capacitance limit; 144 to 146 at tt and ff, nearly all the SRAMs' address pins against the view's 0.04 ns, now listed as macro pins | full-7 | open |
| B ECO | at most 1,500 cells added or resized, no flop added, hold buffers under 8% | 165 cells added or resized (56 added, 109 resized, 8 of them antenna diodes), no flop added, hold buffers 0.63% of cell area (none added by the ECO), by `scripts/check_eco_b.py`; sign-off's frozen check did not run (net names) | full-7 | budget met by the project's count |
| I/O budgets | 5.4 / 6.0 / 4.8 / 16 ns | in the SDC; the sign-off sdc and constrained checks pass | full-7 | constrained |
| pins | north current, south reference and results, west port, clocks, resets, scan; east empty | held by `scripts/check_floorplan.tcl` | full-7 (A and B) | met |
| scan | 8 chains (7 on `clk_pix`, 1 on `clk_reg`), shift through every chain | A and B: 0 of 8, the simulator refuses the final netlists (`clk_pix_delay_1006` declared as a net and as a cell); full-6 shifted 8 of 8 | `scripts/scan_shift.sh` on full-7 | open on the new layout |
| reset | no control output unknown after reset (four-state) | A and B: 0 of 4, the same compile error; 4 of 4 on the RTL in CI | `scripts/reset_xcheck.sh` on full-7 | open on the new layout |
| static IR drop | 3% per rail, SRAM at 5 mW, fed at both ends of the met5 straps | not run on full-7 (the netlist reader stopped on the net names); full-6 read 2.69% | full-6 | open on the new layout |
| antennas | none | A: 2 nets (ratio 463 and 505 against 400, met1) after 897 diodes in six rounds | full-7 | open |
| DRC and LVS | clean | A and B: DRC clean, LVS clean | full-7 | met |
| equivalence | final netlist equal to the synthesized one | not run on full-7 (net names); full-6 passed | full-7 | open on the new layout |
| RTL match | final netlist matches the RTL | the check passed on the synthesized netlist of the present RTL (run rtl-1); not run on full-7's layout (net names) | rtl-1 | open on the layout |
| mutants | 26 of 30, 14 of 20 in control logic | 24 of 30, 19 of 20; six survivors argued in the verification notes | full-7 (tb-3) | open |
| coverage | 90% lines and branches | passed | full-7 | met |
| CI time | about 20 minutes | 9 of 9 steps passed in 767 s (commit e9f66b6), 1,122 s (commit fc8b965, with two full-build stages running beside it) and 963 s (commit bfe7991, with one beside it), clean clones, empty HOME | CI | met |

The block is flat, so no flat-timing script across levels is needed.
Open items stand in `signoff/pending` with their figures. `runs/signoff.csv`
holds both levels' figures from full-7's sign-offs.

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

The design is not signed off. The next step is one `make -j2 signoff` on
a clean clone of the present commit, which carries the clock net names
(commit cf3d2ac) and the SRAM macro-pin list (commit fc8b965) that run
full-7 lacked.

Clock balance after routing. The tree is balanced on placement estimates
(0.43 ns of register arrival spread at the tree stage), and the routed
wire reopens it to 1.05 ns at ss, so full-7 misses hold by up to 71 ps at
ff and port skew by 0.41 ns (0.913 ns of spread). Its worst setup path
parts at the root, with 9.2 ns of non-common clock. The design review of
the clock plan (CK-1 to CK-9) proposes the port registers as one branch
of their own off the root, balance from a global route of the clock nets,
and fewer, higher balance stages.

Congestion. The global route overflows by 118 tracks after repair, all in
the gcells along the reference macros' upper edges, at their port-1 pins,
where a gcell keeps 0 or 1 vertical track. The detailed router routes them
clean, but the flow's gate wants zero overflow, so full-7 started its
detailed route with `ALLOW_OVERFLOW=1`. A touch-up repair after the
stage's last full global route stopped on GRT-0232 while that overflow
remained (run grt-2).

Estimates. The global route read -0.417 ns at ss and the first extraction
+0.400 ns: the wire capacitance in `flow/lib/wire_cap.tcl` was fitted to
full-5's congested route, and the present placement routes shorter and
less crowded. A fit to full-7's extraction is the next step once its clock
nets extract whole.

Transitions. Sign-off counts 207 pins over 1.2 ns at ss; the flow's
extraction counted 7 after the detailed route and 63 after the antenna
rounds, so the diode rounds, or the nets they reroute, add them. B's ECO
left 20 data nets over 0.8 ns by its own count.

Antennas. 2 nets keep a met1 side-area ratio over 400 after six diode
rounds.

Mutants. 24 of 30 against 26. The six survivors have had two rounds of
better tests (runs tb-1 and tb-3): a settings write timed at its 1 us
bound, consecutive `sob` A-lines, references at the shortest spacing,
compander probes, and the outputs checked right after each reset edge.
Five change no port under legal inputs and the sixth only delays a
settings copy within the specification's bound; the reasons stand in
the verification notes. Sign-off's proof did not decide them.

Revision B. Full-7's ECO changed 157 cells and added 8 antenna diodes
(165 changes by `scripts/check_eco_b.py`, no flop), and routed its 477
changed nets incrementally. It added no hold buffer, because on A's
extraction, which dropped the clock nets' inner nodes, hold met 60 ps.
Its sign-off passes routing, DRC, LVS, placement, the grid and
antennas (none left, against 400 in full-6's B), and counts 207 pins over
0.8 ns at ss (worst 1.77 ns). Its frozen, equivalence, size and
gate-level checks did not run, for the same net names as A's. The ECO
repaired hold on the parasitics that dropped the clock nets' inner nodes,
so B's hold with 60 ps is not shown.
