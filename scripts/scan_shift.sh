#!/usr/bin/env bash
# Scan shift simulation of the stitched octa netlist through every chain
set -u
cd "$(dirname "$0")/.."

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=model/sky130_sram_2kbyte_1rw1r_32x512_8.v
BUILD_DIR=${BUILD_DIR:-build/octa}
CHAINS=8

db=$BUILD_DIR/scan.odb
chains=$BUILD_DIR/scan_chains.txt
netlist=""
work=build/scan_shift
self_test=0
while [ $# -gt 0 ]; do
    case $1 in
        --db) db=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --chains) chains=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --self-test) self_test=1; shift ;;
        *) echo "usage: $0 [--db ODB | --netlist FILE] [--chains FILE] [--work DIR] [--self-test]" >&2; exit 2 ;;
    esac
done
mkdir -p $work

give_up() {
    echo "FAIL $1"
    echo "scan_shift: 0 passed, $CHAINS failed"
    exit 1
}

# stitched netlist
[ -f "$chains" ] || give_up "chain list $chains is missing"
if [ -z "$netlist" ]; then
    [ -f "$db" ] || give_up "database $db is missing"
    netlist=$work/octa_scan.v
    echo "read_db $db" > $work/write_netlist.tcl
    echo "write_verilog $netlist" >> $work/write_netlist.tcl
    openroad -exit -no_init -threads 2 -log $work/write_netlist.log $work/write_netlist.tcl > /dev/null 2>&1 \
        || give_up "no netlist written from $db, see $work/write_netlist.log"
fi
[ -f "$netlist" ] || give_up "netlist $netlist is missing"

# Self-test: three chains that pass as they are get broken (two flops swapped and one
# flop dropped in the list, one scan input tied low in the netlist), and exactly those
# must fail.
if [ $self_test -eq 1 ]; then
    mkdir -p $work/baseline $work/self_test
    "$0" --netlist $netlist --chains $chains --work $work/baseline > $work/baseline/run.txt
    tail -1 $work/baseline/run.txt
    healthy=$(sed -n 's/^PASS chain \([0-9]\).*/\1/p' $work/baseline/run.txt | xargs)
    broken=$work/self_test
    python3 scripts/scan_shift_tb.py $chains --candidates $healthy \
        --break-netlist $netlist $broken/octa_scan.v --broken-chains $broken/scan_chains.txt \
        > $broken/faults.txt || { cat $broken/faults.txt; give_up "faults could not be made"; }
    cat $broken/faults.txt
    expected=$(sed -n 's/^expect //p' $broken/faults.txt)
    "$0" --netlist $broken/octa_scan.v --chains $broken/scan_chains.txt --work $broken | tee $broken/run.txt
    others=$(for chain in $healthy; do [[ " $expected " == *" $chain "* ]] || echo $chain; done | xargs)
    seen=1
    for chain in $expected; do
        grep -q "^FAIL chain $chain:" $broken/run.txt || seen=0
    done
    for chain in $others; do
        grep -q "^PASS chain $chain:" $broken/run.txt || seen=0
    done
    if [ $seen -eq 1 ]; then
        echo "scan_shift --self-test: PASS, broken chains $expected failed, chains ${others:-none} passed"
        exit 0
    fi
    echo "scan_shift --self-test: FAIL, broken chains $expected, others ${others:-none}"
    exit 1
fi

# bench and simulation
python3 scripts/scan_shift_tb.py $chains --bench $work/scan_shift_tb.sv || give_up "no bench from $chains"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o $work/sim.vvp \
    $CELLS/primitives.v $CELLS/sky130_fd_sc_hd.v $SRAM_MODEL $netlist $work/scan_shift_tb.sv \
    > $work/compile.log 2>&1 || { cat $work/compile.log | head -20; give_up "compile, see $work/compile.log"; }
vvp -n $work/sim.vvp > $work/sim.log 2>&1
grep -E "^(PASS|FAIL)|ERROR" $work/sim.log

passed=$(grep -c "^PASS chain" $work/sim.log)
failed=$(grep -c "^FAIL chain" $work/sim.log)
if ! grep -q "^DONE" $work/sim.log || [ $((passed + failed)) -ne $CHAINS ]; then
    echo "FAIL simulation did not finish, see $work/sim.log"
    failed=$((CHAINS - passed))
fi
echo "scan_shift: $passed passed, $failed failed"
[ $failed -eq 0 ]
