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
A-lines. The block is not signed off: it has been placed, but not yet given
a clock tree, routed or streamed to GDS.

![placed strip, run place-3](runs/place-3/layout.png)

## Targets and results

Figures name the run that produced them; runs are recorded in `runs/`. The
placement figures come from run place-3 (RTL of commit c6759f5, flow of commit
702106b), the function figures from the sign-off runs on commit c6759f5.

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 1,040 cycles per A-line | 1,040 (`bench_cycles_per_aline`) | bench at commit c6759f5 | met |
| size | about 38,000 cells, LAGS 12 to 20 | 38,232 at LAGS 14 (first synthesis, which set LAGS); 55,617 with the present delay-mapped synthesis | first synthesis, place-3 | LAGS set; the count is an estimate |
| setup at ss, 12.019 ns, 360 ps uncertainty, 5% OCV | WNS >= 0 at sign-off; within 0.6 ns at placement | -0.449 ns, TNS -2.279 ns, 5 endpoints | place-3 (placement, estimated parasitics) | placement target met; sign-off open |
| hold at ss and ff, 40 ps (A), 60 ps (B) | WNS >= 0 | not measured | - | open |
| max transition | 1.2 ns (A), 0.8 ns (B) | not measured after routing | - | open |
| B hold buffers | under 8% of cell area | no ECO yet | - | open |
| I/O budgets | 5.4 / 6.0 / 4.8 / 16 ns | in the SDC; the early sign-off runs of both levels pass | early runs on place-3 | constrained, not timed on a layout |
| outline | strip about 5:1 from 45% starting utilization | 4,644.56 x 837.32 um (5.5:1), 3,888,983 um2, 45.30% | place-3 | outline not frozen |
| pins | north current, south reference and results, west port, clocks, resets, scan; east empty | held by `scripts/check_floorplan.tcl` | CI | met at placement |
| layers | signals met1 to met4, power met4 and met5 | set in the flow | - | not routed |
| static IR drop | 3% per rail, SRAM at 5 mW | not measured | - | open |
| mutants | 26 of 30, 14 of 20 in control logic | 24 of 30, 19 of 20 | mutants at commit c6759f5 | open, survivors listed |
| coverage | 90% lines and branches | passed | coverage at commit c6759f5 | met |

Open items stand in `signoff/pending` with their figures. RTL freeze has not
been declared.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `octa` |
| `model/` | reference model (`octa_model_pkg`) and a print-free model of the SRAM macro |
| `tb/` | self-checking top-level bench, 12 runs |
| `tests/cases/` | generated speckle A-line pairs and their generator |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys synthesis and the OpenROAD stages (`flow/octa/*.tcl`), shared procedures in `flow/lib/` |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations of `octa` (A) and `octa_b` (B), the locked limits, `pending` |
| `doc/` | specification (`plan.rst`), interface, design review, verification |
| `runs/` | run table and records with layout pictures |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout, the sky130A PDK with `sky130_fd_sc_hd` and
`sky130_sram_macros`, and the machine's `signoff` command, which is the
project's sign-off; only `SIGNOFF PASS` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow through placement, a database per stage under `build/octa/` |
| `make check_place` | the placed database is fully constrained, its macros legal and every supply pin connected |
| `make check_floorplan` | utilization, keep-outs, pin sides, macro order and orientation, layers |
| `make reset_xcheck` | four-state reset simulation of the RTL in Icarus, and its self-test |
| `make ci` | the landing checks (`scripts/ci.sh`); this is the test command |
| `signoff run signoff/octa.toml` | the sign-off of revision A |

The test command is `make ci`. `build/` may be a link to a cache folder; a
stage re-runs when the content of its inputs changes.

## Not done

The scan chains are inserted as mux-D flops but not stitched in the `make`
flow, and the clock tree, routing, GDS, the sign-off of both levels and the
revision B ECO have not been run. `flow/octa/scan.tcl`, `cts.tcl`,
`route.tcl` and `finish.tcl` exist and were tried on a trial placement
only. The bands came out at 59 um (north) and 85 um (south) against the plan's
80 and 120 um, because the cell area at the first synthesis was smaller than
planned; a trial global route of the macro row with such bands overflowed,
so channel widths and band split are to be revisited before the outline is
frozen. Until the chains are stitched, about 6,100 tie cells hold the scan
data inputs low. The block is flat, so no flat-timing script across levels
is needed.
