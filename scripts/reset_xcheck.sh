#!/usr/bin/env bash
# Four-state reset check of octa in Icarus, on the RTL or a gate-level netlist
set -u
cd "$(dirname "$0")/.."

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=model/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH=scripts/reset_xcheck.sv
CHECKS=4

netlist=""
self_test=0
replacements=()
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --replace) replacements+=("$2"); shift 2 ;;
        --self-test) self_test=1; shift ;;
        *) echo "usage: $0 [--netlist FILE] [--replace RTL_FILE=COPY]... [--self-test]" >&2; exit 2 ;;
    esac
done

# Self-test: res_valid's register loses its reset and holds its value while idle, so it
# stays unknown after reset. The check must fail on that copy.
if [ $self_test -eq 1 ]; then
    work=build/reset_xcheck/self_test
    mkdir -p $work
    sed -e "/if (!rst_n) begin/,/end else begin/{/res_valid <= 1'b0;/d}" \
        -e "s/res_valid <= in_flight\[17\];/res_valid <= res_valid | in_flight[17];/" \
        rtl/octa_differential.sv > $work/octa_differential.sv
    if cmp -s rtl/octa_differential.sv $work/octa_differential.sv; then
        echo "reset_xcheck --self-test: the broken copy could not be made"
        exit 1
    fi
    diff rtl/octa_differential.sv $work/octa_differential.sv
    "$0" --replace rtl/octa_differential.sv=$work/octa_differential.sv | tee $work/run.txt
    if grep -q "^FAIL outputs known and at 0 after reset: .*res_valid=x" $work/run.txt; then
        echo "reset_xcheck --self-test: PASS, the unknown res_valid of the broken copy was seen"
        exit 0
    fi
    echo "reset_xcheck --self-test: FAIL, the unknown res_valid of the broken copy was not seen"
    exit 1
fi

# sources
if [ -n "$netlist" ]; then
    work=build/reset_xcheck/$(basename "$netlist" .v)
    if [ ! -f "$netlist" ]; then
        echo "FAIL netlist $netlist is missing"
        echo "reset_xcheck: 0 passed, $CHECKS failed"
        exit 1
    fi
    sources=("$netlist")
else
    work=build/reset_xcheck/rtl
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    for pair in "${replacements[@]}"; do
        original=${pair%%=*}
        found=0
        for i in "${!sources[@]}"; do
            if [ "${sources[$i]}" = "$original" ]; then
                sources[$i]=${pair#*=}
                found=1
            fi
        done
        if [ $found -eq 0 ]; then
            echo "reset_xcheck: $original is not in the file list" >&2
            exit 2
        fi
    done
fi
mkdir -p $work

# UNIT_DELAY gives every flop of the kit's functional models a 1 ns clock-to-output, so
# zero-delay clock buffers and gates in a netlist cannot race the data.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_xcheck_tb -o $work/sim.vvp \
    $CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v $SRAM_MODEL "${sources[@]}" $BENCH \
    > $work/compile.log 2>&1
status=$?
grep -v "cannot be synthesized in an always_ff process" $work/compile.log
if [ $status -ne 0 ]; then
    echo "FAIL compile, see $work/compile.log"
    echo "reset_xcheck: 0 passed, $CHECKS failed"
    exit 1
fi

vvp -n $work/sim.vvp > $work/sim.log 2>&1
grep -E "^(PASS|FAIL)|^ERROR" $work/sim.log

passed=$(grep -c "^PASS" $work/sim.log)
failed=$(grep -c "^FAIL" $work/sim.log)
if ! grep -q "^DONE" $work/sim.log || [ $((passed + failed)) -ne $CHECKS ]; then
    echo "FAIL simulation did not finish, see $work/sim.log"
    failed=$((CHECKS - passed))
fi
if grep -q "^ERROR" $work/sim.log; then
    echo "FAIL assertions in the RTL fired, see $work/sim.log"
    failed=$((failed + 1))
fi
echo "reset_xcheck: $passed passed, $failed failed"
[ $failed -eq 0 ]
