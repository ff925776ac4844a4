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
A-lines. The block is not signed off. It has been taken once through the
whole flow to GDS, but its global route overflows, so the detailed route is
far from clean and the layout is not a release candidate.

![placed strip, run place-4](runs/place-4/layout.png)

## Targets and results

Figures name the run that produced them; runs are recorded in `runs/`. The
RTL is that of commit c6759f5 throughout. Run full-1 is the first pass of
the whole flow, made by `make` at commit 3180e40 from the placement of run
place-4, with `ALLOW_OVERFLOW=1` and `DROUTE_END_ITER=1` because its global
route overflows.

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 1,040 cycles per A-line | 1,040 (`bench_cycles_per_aline`) | bench at commit c6759f5 | met |
| size | about 38,000 cells, LAGS 12 to 20 | 38,232 at LAGS 14 (first synthesis, which set LAGS); 52,654 with the present synthesis | first synthesis, place-4 | LAGS set; the count is an estimate |
| outline | strip about 5:1 from 45% starting utilization | 4,644.56 x 834.60 um (5.6:1), 3,876,350 um2, 44.73% of 893,223 um2 placeable | place-4 | fixed at RTL freeze |
| routing | signals on met1 to met4, no overflow, no violation | global route 205,855 overflow (horizontal layers at about 112% of capacity), 699,985 router violations, 1,496 shorts in LVS, 814 antenna nets | full-1 | open: the outline does not route |
| setup at ss, 12.019 ns, 360 ps uncertainty, 5% OCV | WNS >= 0 at sign-off | -4.487 ns at sign-off on the unconverged route (648 endpoints); -0.004 ns after the clock tree | full-1 | open |
| hold at every corner, 40 ps (A), 60 ps (B) | WNS >= 0 | A: -0.331 ns at tt, misses at ss and tt on scan data inputs; B's 60 ps on A's database: 193 endpoints at ff, worst -0.225 ns | full-1 | open |
| clock | 0.8 ns transition at ss, 0.5 ns at macros; clock-pin slew at tt 150 ps; port skew | 1,224 ps clock-pin slew at tt on 39 pins, port skew 0.725 ns, no trunk on `clk_pix` (5.54 ns on its port net); 76 ps at tt with the next tree script | full-1, cts-2 | open |
| max transition | 1.2 ns (A), 0.8 ns (B) | A: 4,640 pins over 1.2 ns at ss; B's limit on A's database: 27,486 pins over 0.8 ns | full-1 | open |
| B ECO | at most 1,500 cells added or resized, no flop added, hold buffers under 8% | 1,716 changes on the global-routed database (536 added, 1,180 resized), hold buffers 1.85% | ECO trial on full-1 | open |
| I/O budgets | 5.4 / 6.0 / 4.8 / 16 ns | in the SDC; the early sign-off of place-4 passes | early run on place-4 | constrained, not signed off |
| pins | north current, south reference and results, west port, clocks, resets, scan; east empty | held by `scripts/check_floorplan.tcl` | CI | met at placement |
| scan | 8 chains (7 on `clk_pix`, 1 on `clk_reg`), shift through every chain | 8 of 8 chains shift | `scripts/scan_shift.sh` on full-1's final netlist | met |
| reset | no control output unknown after reset (four-state) | 4 of 4 checks pass on the netlist | `scripts/reset_xcheck.sh` on full-1's final netlist | met |
| static IR drop | 3% per rail, SRAM at 5 mW, fed at both ends of the met5 straps | 6.73% (VPWR), 6.65% (VGND) at 174.4 mW | full-1 | open |
| DRC and LVS | clean | 196,339 DRC violations, 1,496 shorts | full-1 | open |
| mutants | 26 of 30, 14 of 20 in control logic | 24 of 30, 19 of 20 | mutants at commit c6759f5 | open, survivors listed |
| coverage | 90% lines and branches | passed | coverage at commit c6759f5 | met |

The block is flat, so no flat-timing script across levels is needed.
Open items stand in `signoff/pending` with their figures. The recorded
sign-off runs of both levels on full-1 (the commands of `make signoff`, with
the pending list and configurations of commit f83c0b6) end in SIGNOFF OPEN:
18 checks pass, and mutants, equiv, rtl, routing, antenna, ir, drc, lvs,
slack, clocks and electrical are open. Their figures are in
`runs/signoff.csv`.

## RTL freeze

RTL freeze is declared at commit c6759f5, the RTL of every run from place-3
on. From here an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The first such change is known: the
current compander's code register feeds all 14 correlator products, and
those paths are the only setup misses at placement (place-3, place-4).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `octa` |
| `model/` | reference model (`octa_model_pkg`) and a print-free model of the SRAM macro |
| `tb/` | self-checking top-level bench, 12 runs |
| `tests/cases/` | generated speckle A-line pairs and their generator |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys synthesis, the OpenROAD stages of A (`flow/octa/*.tcl`), B's ECO (`flow/octa_b/eco.tcl`), shared procedures in `flow/lib/` |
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
| `make scan`, `cts`, `grt`, `route`, `final` | scan stitching by placement, clock tree, global and detailed routing, fill and the final database, netlist and DEF |
| `make gds`, `make views` | the GDS, and the hand-off views (abstract LEF, netlist, SDC, and Liberty and SPEF of each corner) |
| `make eco_b`, `make gds_b` | revision B's ECO on A's final database, and B's GDS |
| `make -j2 signoff` | `signoff run` of A (`signoff/octa.toml`) as soon as A's GDS exists, and of B (`signoff/octa_b.toml`) after its ECO; then scan shift and the four-state reset check on both final netlists, B's cell budget, and the floorplan check of both databases |
| `make check_eco_b` | B's cell budget, hold-buffer share, macros and flops against A |
| `make scan_shift`, `make reset_xcheck_final` | shift through every chain, and the four-state reset check, on the final netlist |
| `make check_place`, `make check_floorplan` | the placed database is constrained and supplied; outline and utilization, macro order, orientation and channels, bands, pin sides, layers |
| `make reset_xcheck` | four-state reset simulation of the RTL in Icarus, and its self-test |
| `make ci` | the landing checks (`scripts/ci.sh`); this is the test command |

The test command is `make ci`. `build/` may be a link to a cache folder; a
stage re-runs when the content of its inputs changes. A global route that
overflows by more than 500 tracks stops the flow unless `ALLOW_OVERFLOW=1`
is given, and
`DROUTE_END_ITER` bounds the detailed router's passes; a database made so is
for inspection only.

## Not done

The block does not route. Its horizontal layers need about 112% of their
capacity at the outline that 45% starting utilization gives, and three
attempts (trial placement, place-4, band regions) left the demand above the
supply; `runs/place-4.rst` gives the figures. The detailed route of full-1 is
therefore full of violations, and every check of the layout after it (routing,
antenna, DRC, LVS, timing on extracted parasitics) reads a layout that is not
a release candidate. The ECO of revision B has been tried only on full-1's
global-routed database and is over its change budget there; B's sign-off reads
A's database. The clock tree script of the next pass (cts-2) is not yet in a
routed run.
