#!/usr/bin/env bash
# Survivor proofs: the mutated RTL and the original give equal outputs
#
# Usage: prove.sh [--self-test] BUILD [NUMBER...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
if [ $# -lt 1 ]; then
  echo "usage: $0 [--self-test] BUILD [NUMBER...]" >&2
  exit 2
fi
build=$(mkdir -p "$1" && cd "$1" && pwd)
shift

for tool in yosys sby yosys-abc python3 patch prlimit timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool" >&2
    exit 2
  fi
done

# limits of every proof
seconds=${PROOF_SECONDS:-900}
memory=4000000000

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json") || exit 2

# Scope of each proof. Every input of a scope is left free, and the rest of
# the chip only sees the scope through its outputs, so equal outputs of the
# scope give equal outputs of the top. Memory read data is a scope input too,
# which holds because the read requests are scope outputs. The SRAM macros
# are cut out the same way, their pins becoming scope inputs and outputs.
#  13: the A-line buffers. The claim also rests on the input framing and the
#      read schedule, which this scope leaves free.
#  21: the input stage, where ref_sob_q is read.
#  27: the peak tracker, where pending_sob is loaded and read.
#  28: the peak tracker and every reader of launch (warp, differential and
#      settings), because launch differs while the reset is asserted.
# 100: the correlator, where the slide-in reader waits for the reference
#      writes. The claim rests on the order of window loads and writes, which
#      this scope leaves free.
# 108: the peak tracker, where slope_negative is loaded and read.
# 107, 109: one A-line buffer, with the mutated macro chosen by the mutated
#      copy's parameter. Only a macro clock pin changes, and it is a scope
#      output, so no scope that cuts out the macros can prove these two.
# Clock steps (1) keep the gated clocks and model one step per clock phase.
#   number  scope  parameters  mutated copy's parameters  clock steps
survivors=(
  "13  octa_memories      -            -                     0"
  "21  octa_input         -            -                     0"
  "27  octa_peak          LAGS=14      -                     0"
  "28  octa_launch_scope  LAGS=14      -                     1"
  "100 octa_correlator    LAGS=14      -                     1"
  "107 octa_aline_buffer  READ_PORT=0  LO_GATE0_ALWAYS_ON=1  1"
  "108 octa_peak          LAGS=14      -                     0"
  "109 octa_aline_buffer  -            HI_GATE1_ALWAYS_ON=1  1"
)
if [ $self_test -eq 1 ]; then
  survivors=("0 octa_regs - - 0")
elif [ $# -gt 0 ]; then
  # a subset, by number
  chosen=()
  for entry in "${survivors[@]}"; do
    for number in "$@"; do
      if [ "${entry%% *}" = "$number" ]; then
        chosen+=("$entry")
      fi
    done
  done
  if [ ${#chosen[@]} -ne $# ]; then
    echo "unknown survivor among: $*" >&2
    exit 2
  fi
  survivors=("${chosen[@]}")
fi

# build and prove one survivor, print its line
prove() {
  local number=$1 scope=$2 parameters=$3 gate_parameters=$4 clock_steps=$5
  local work=$build/survivor_$number
  local began verdict note
  began=$(date +%s)
  rm -rf "$work"
  mkdir -p "$work/gold" "$work/gate"
  cp -r "$root/rtl" "$work/gold/"
  cp -r "$root/rtl" "$work/gate/"
  if ! patch -s -p1 -d "$work/gate" < "$here/survivor_$number.patch" > "$work/patch.log" 2>&1; then
    printf 'survivor %-3s UNDECIDED  %5ss  patch does not apply\n' "$number" "$(( $(date +%s) - began ))"
    return 1
  fi

  local slang="--top $scope --ignore-timing --single-unit"
  if [ "$parameters" != "-" ]; then
    slang="$slang -G $parameters"
  fi

  # one yosys run builds the miter of both copies
  {
    for copy in gold gate; do
      if [ "$copy" = gate ] && [ "$gate_parameters" != "-" ]; then
        slang="$slang -G $gate_parameters"
      fi
      echo "read_verilog -sv -lib $here/sram_pins.v"
      echo -n "read_slang $slang $here/sky130_fd_sc_hd__sdlclkp_4.sv $here/octa_launch_scope.sv $here/octa_track_scope.sv"
      for file in $files; do
        echo -n " $work/$copy/$file"
      done
      echo
      echo "hierarchy -top $scope"
      echo "proc"
      echo "flatten"
      echo "chformal -remove"
      echo "expose -evert t:sky130_sram_2kbyte_1rw1r_32x512_8"
      echo "delete t:\$scopeinfo t:\$print"
      echo "memory"
      echo "opt_clean"
      echo "rename $scope $copy"
      if [ "$copy" = gold ]; then
        echo "design -stash gold"
      fi
    done
    echo "design -copy-from gold -as gold gold"
    echo "miter -equiv -flatten -make_assert gold gate miter"
    echo "hierarchy -top miter"
    echo "opt_clean"
    echo "write_rtlil $work/miter.il"
  } > "$work/miter.ys"
  if ! timeout 600 prlimit --as=$memory yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1; then
    printf 'survivor %-3s UNDECIDED  %5ss  miter build failed, see %s\n' "$number" "$(( $(date +%s) - began ))" "$work/miter.log"
    return 1
  fi
  if ! python3 "$here/bind_environment.py" "$work/miter.il" "$work/miter_env.il" '\in_clk' '\in_rst_n' "$clock_steps" > "$work/bind.log" 2>&1; then
    printf 'survivor %-3s UNDECIDED  %5ss  environment binding failed, see %s\n' "$number" "$(( $(date +%s) - began ))" "$work/bind.log"
    return 1
  fi

  # Async resets become a mux on the register output, which is exact when
  # every input moves with the clock. With clock steps the gated clocks are
  # kept and every register samples its own clock.
  local clocking=async2sync
  if [ "$clock_steps" = 1 ]; then
    clocking=clk2fflogic
  fi
  cat > "$work/aiger.ys" <<YS
read_verilog -formal -sv $here/proof_environment.sv
read_rtlil $work/miter_env.il
hierarchy -top miter
proc
flatten
$clocking
dffunmap
setundef -undriven -anyseq
# X constants of the RTL (out-of-range selects) are taken as 0 in both copies
setundef -zero
techmap
aigmap
setundef -zero
opt_clean
stat
write_aiger -zinit -map $work/miter.aim $work/miter.aig
YS
  if ! timeout 600 prlimit --as=$memory yosys -q -l "$work/aiger.log" "$work/aiger.ys" > /dev/null 2>&1; then
    printf 'survivor %-3s UNDECIDED  %5ss  AIGER build failed, see %s\n' "$number" "$(( $(date +%s) - began ))" "$work/aiger.log"
    return 1
  fi

  # ABC's sequential equivalence engine: BMC, signal correspondence,
  # induction, interpolation and PDR, under one time and memory limit
  timeout "$seconds" prlimit --as=$memory yosys-abc -c "read_aiger $work/miter.aig; print_stats; dprove -v -T $seconds; write_cex -n $work/cex.txt" > "$work/proof.log" 2>&1
  if grep -qi '^Networks are equivalent' "$work/proof.log"; then
    verdict=PROVED
  elif grep -qi '^Networks are not equivalent' "$work/proof.log"; then
    verdict=FAILED
  else
    verdict=UNDECIDED
  fi
  local seconds_used=$(( $(date +%s) - began ))
  note="scope $scope, ABC dprove, limit ${seconds}s and $(( memory / 1000000000 )) GB"

  # trace of a counterexample, from a bounded check of the same miter
  if [ "$verdict" = FAILED ]; then
    local multiclock=off
    if [ "$clock_steps" = 1 ]; then
      multiclock=on
    fi
    cat > "$work/trace.sby" <<SBY
[options]
mode bmc
multiclock $multiclock
depth ${TRACE_DEPTH:-40}

[engines]
smtbmc

[script]
read_verilog -formal -sv proof_environment.sv
read_rtlil miter_env.il
hierarchy -top miter
proc
flatten

[files]
$here/proof_environment.sv
$work/miter_env.il
SBY
    timeout 600 prlimit --as=$memory sby -f -d "$work/trace" "$work/trace.sby" > "$work/trace.log" 2>&1
    note="$note, trace $(ls "$work"/trace/engine_0/*.vcd 2>/dev/null | head -1)"
  fi
  printf 'survivor %-3s %-10s %5ss  %s\n' "$number" "$verdict" "$seconds_used" "$note"
  [ "$verdict" = PROVED ]
}

failures=0
for entry in "${survivors[@]}"; do
  # shellcheck disable=SC2086
  if ! prove $entry; then
    failures=$(( failures + 1 ))
  fi
done

# The self-test mutation does change the outputs, so only a counterexample
# passes it.
if [ $self_test -eq 1 ]; then
  if grep -qi '^Networks are not equivalent' "$build/survivor_0/proof.log" 2>/dev/null; then
    echo "self-test passed: survivor 0 gives a counterexample"
    exit 0
  fi
  echo "self-test failed: survivor 0 gives no counterexample"
  exit 1
fi

[ $failures -eq 0 ]
