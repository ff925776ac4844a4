#!/bin/bash
# Split of the data nets that still miss the transition limit on a routed stage's extracted parasitics, a detailed
# route of the changed nets, and extraction of the result. The stage's databases are in STAGE_DIR (default
# BUILD_DIR); the result is fix.odb there.
# usage: fix.sh THREADS FROM_STAGE LIMIT_NS
set -eu
threads=$1 from=$2 limit=$3
dir=${STAGE_DIR:-$BUILD_DIR}
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
extract() {
    for corner in $2; do
        EXTRACT_STAGE=$1 VIEW_CORNER=$corner SLEW_LIMIT=$limit openroad -exit -no_init -threads "$threads" \
            -log "$dir/extract_${1}_$corner.log" flow/octa/extract.tcl
    done
}

# A split can leave its first half over the limit once routed (run full-13's B: a weak driver reached its new
# buffer at 1.07 ns), so the split repeats on the result until no net is over or the rounds run out.
rounds=3
extract "$from" ss_100C_1v60
for round in $(seq 1 $rounds); do
    status=0
    FIX_FROM=$from FIX_LIMIT=$limit openroad -exit -no_init -threads "$threads" -log "$dir/fix_$round.log" \
        flow/octa/fix.tcl || status=$?
    if [ $status -eq 4 ]; then
        if [ "$from" != fix ]; then
            cp "$dir/$from.odb" "$dir/fix.odb"
        fi
        exit 0
    elif [ $status -ne 0 ]; then
        exit $status
    fi
    flow/lib/eco_route.sh "$dir/fix_placed.odb" "$dir/fix.odb" "$dir/fix_route" "$dir/fix_route.log" "$threads"
    extract fix "$corners"
    from=fix
done
