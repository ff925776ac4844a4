# Survivor proofs

Eight mutants survive the bench, and sign-off's own analysis proves none of
them equivalent within its time limit. `prove.sh` stands in for it with a
proof per survivor that the mutated RTL gives the same outputs as the
original.

```
tests/mutants/prove.sh BUILD              # survivors 13, 21, 27, 28, 100, 107, 108 and 109
tests/mutants/prove.sh BUILD 21 27        # a subset
tests/mutants/prove.sh --self-test BUILD  # survivor 0, must give a counterexample
```

BUILD is a folder outside the repository. The script prints one line per
survivor (PROVED, UNDECIDED or FAILED, with its run time, scope and engine)
and exits non-zero unless every survivor is PROVED. `PROOF_SECONDS` sets the
time limit of each proof (900 s by default), and every tool runs under 4 GB.

## Method

Each `survivor_N.patch` applies exactly one mutation to a copy of `rtl/`
(`patch -p1`). Where sign-off mutated one instance of a module, the patch
adds a parameter that selects it and sets it at that instance, and a scope
below that instance sets it through the mutated copy's parameters in the
script. Yosys reads the original and the mutated copy with `read_slang` at
the scope given in the script and builds a miter over the scope's outputs.
`bind_environment.py` then adds two things to the miter:

- `proof_environment.sv` drives both copies with the same inputs. The reset
  is asserted in the first cycle and free after that. Scopes with gated
  clocks run one step per clock phase, with the inputs moving at the rising
  edge and the reset released at a rising edge after at least one edge in
  reset, as the reset synchronizer gives it.
- Every register of the mutated copy takes the value of its namesake in the
  original in the first step, so both copies start from one state, which is
  otherwise free. This includes registers without reset. With clock steps,
  such a register keeps that value until its own first edge.

The miter goes to ABC's `dprove` as an AIGER model. A counterexample is
replayed with a bounded SymbiYosys run to give a VCD trace.

Every scope input is free, so a proof at a scope also holds at the top. A
counterexample at a scope holds at the top only if the rest of the chip can
drive those inputs, so it has to be checked against the top before the
bench can use it.

The SRAM macros are cut out of every scope. A mutant that changes only the
activity at a macro pin, such as a macro clock gate held open, therefore
fails at every scope, and the claim that it is harmless rests on the
macro's own behaviour.

## Models

| file | models |
| --- | --- |
| `sky130_fd_sc_hd__sdlclkp_4.sv` | the kit's clock gate: a latch open while CLK is low holds GATE or SCE, and GCLK is CLK and the latch |
| `sram_pins.v` | the pins of the SRAM macro only, cut into scope inputs and outputs |
| `octa_track_scope.sv` | input stage, correlator and peak tracker, wired as in the top |
| `octa_launch_scope.sv` | peak tracker, warp, differential unit and settings, wired as in the top |
