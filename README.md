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
A-lines. The block is not signed off. The ten macros now stand unrotated in
two rows, the current row north and the reference row south, so that their
pins follow the kit's track directions. The placement of that floorplan
meets timing (+0.515 ns at the slow corner), but its global route still
overflows by 1,900 tracks against the flow's limit of 500, in clusters
where the macros' buses meet their units. There is no routed database
on this floorplan yet, so the sign-off figures below still come from the
last complete run, full-2, on the earlier single row of rotated macros.

![placed strip, run place-13](runs/place-13/layout.png)

## Targets and results

Figures name the run that produced them; runs are recorded in `runs/`. The
RTL is that of commit c6759f5 throughout. Runs place-6 to place-13 try the
two-row floorplan at placement and global route; place-13 is the floorplan
and placement of the scripts now committed. Run full-2 took the single-row
floorplan of run place-5 through routing with the scripts of commit
16c7dfc, its detailed route bounded to five passes, and its sign-off
(`signoff run signoff/octa.toml`) ran every check but DRC, so its verdict is
partial. Layout figures from full-2 describe a floorplan that the flow no
longer builds.

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 1,040 cycles per A-line | 1,040 (`bench_cycles_per_aline`) | sign-off of full-2 | met |
| size | about 38,000 cells, LAGS 12 to 20 | 38,232 at LAGS 14 (first synthesis, which set LAGS); 52,535 with the present synthesis | first synthesis, place-5 | LAGS set; the count is an estimate |
| outline | strip about 5:1 from 45% starting utilization | 6,102.30 x 1,223.56 um (4.99:1), 7,466,530 um2, 44.92% (cells, taps and macros over the core, as sign-off counts it) | place-13 | met |
| routing | signals on met1 to met4, no overflow, no violation | two-row floorplan: global route 1,900 tracks over (place-13); place-8 routed with its overflow read 29,563 router violations after three passes and was stopped (full-3); rotated row: 1,410 violations after five passes (full-2) | place-13, full-3, full-2 | open: overflow where the buses meet their units |
| setup at ss, 12.019 ns, 360 ps uncertainty, 5% OCV | WNS >= 0 at sign-off | -2.906 ns on 189 endpoints (+0.032 ns at the global route; nets between channels detour around the macros) | full-2 | open |
| hold at every corner, 40 ps (A), 60 ps (B) | WNS >= 0 | A: -0.051 ns at tt on 4 scan-input endpoints, -0.011 ns at ff on 1 | full-2 | open |
| clock | 0.8 ns transition at ss, 0.5 ns at macros; clock-pin slew at tt 150 ps; port skew 0.5 ns | clock-pin slew passes at every corner (103 ps at tt after the tree); port skew 0.993 ns at ss | full-2 | open: port skew |
| max transition | 1.2 ns (A), 0.8 ns (B) | A: 916 pins over 1.2 ns at ss (worst 6.14 ns on detoured nets); B's limit on A: 2,279 data and 11 clock nets over 0.8 ns | full-2, ECO of full-2 | open |
| B ECO | at most 1,500 cells added or resized, no flop added, hold buffers under 8% | repair before routing: 2,087 resized and 342 added (over budget); hold met at ff with 60 ps; detailed route stopped (DRT-1231) | ECO of full-2 | open |
| I/O budgets | 5.4 / 6.0 / 4.8 / 16 ns | in the SDC; the sign-off sdc and constrained checks pass | full-2 | constrained |
| pins | north current, south reference and results, west port, clocks, resets, scan; east empty | held by `scripts/check_floorplan.tcl` | place-13 | met |
| scan | 8 chains (7 on `clk_pix`, 1 on `clk_reg`), shift through every chain | 8 of 8 chains shift | `scripts/scan_shift.sh` on full-2's final netlist | met |
| reset | no control output unknown after reset (four-state) | 4 of 4 checks pass on the netlist | `scripts/reset_xcheck.sh` on full-2's final netlist | met |
| static IR drop | 3% per rail, SRAM at 5 mW, fed at both ends of the met5 straps | 2.60% (VPWR), 2.59% (VGND) at 176.1 mW on the single-row grid; the two-row grid (64 um of met5 per rail) is not yet measured | full-2 | met on full-2, open on the current grid |
| DRC and LVS | clean | DRC not run on full-2 (full-1: 196,339); LVS: 6 shorts (one joins VPWR and VGND at a macro corner) and 7 wires touching a macro's inner met1, where the route did not converge | full-2 | open |
| equivalence | final netlist equal to the synthesized one | passes | full-2 | met |
| RTL match | final netlist matches the RTL | 14 registers differ, all behind registers that synthesis replaced by a constant 1 | full-2 | open (tool) |
| mutants | 26 of 30, 14 of 20 in control logic | 24 of 30, 19 of 20; the six survivors change no output under legal inputs | full-2 | open, survivors argued |
| coverage | 90% lines and branches | passed | full-2 | met |

The block is flat, so no flat-timing script across levels is needed.
Open items stand in `signoff/pending` with their figures. Run full-1 (the
first outline) is the last whole `make signoff` of both levels, recorded in
`runs/signoff.csv`; full-2's sign-off was not recorded, because it left DRC
out.

## RTL freeze

RTL freeze is declared at commit c6759f5, the RTL of every run from place-3
on. From here an RTL change needs a reason from a report, a review or a
failing test, named in its commit. None has been made. The current
compander's code register, which feeds all 14 correlator products, gave the
only setup misses at placement on the old outline (place-3, place-4); on
the new one placement meets timing by 0.857 ns (place-5). The synthesis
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

The global route of the two-row floorplan overflows. The placer sees a
macro row as ordinary wire and splits units (the correlator's readers, the
differential unit) across the reference row, whose gaps then carry their
internal wires. A 300 um opening in the reference row under its pins, 120 um
gaps beside it, a placement density of 0.4 and a south band as tall as the
middle band took the overflow from 8,381 to 1,900 tracks (place-7 to
place-13). What is left sits in clusters where the macros' buses meet their
units: the middle band at the current row's west end and near the middle,
and the south band by the gap between REF1H and REF2L. Fences drawn from
register names in the flat netlist split the reference stream's control
logic and lost up to 8.9 ns (place-9, place-10), so the flow does not use
them. The next steps are a read-data select chained beside the
wrappers (an RTL change after freeze, with these runs as its reason), and synthesis that keeps the units as hierarchy, so that fences
can follow the logic.

With no routed database on this floorplan, every layout and timing figure
in the table above that names full-2 describes the single rotated row.
Also open from there: antennas, port skew, DRC and LVS, and revision B. B's
ECO script now restarts its detailed route when the router stops on a pin
without an access point (DRT-1231), by removing the wires around the named
cell; this has not been run. B's sign-off has not been run on an ECO
layout.
