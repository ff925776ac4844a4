#!/bin/bash
# Repair rounds on the routed block: extraction at every corner, repair, incremental route of the changed nets,
# and extraction of the result.
# usage: repair.sh ROUNDS THREADS (BUILD_DIR from the environment)
set -eu
rounds=$1
threads=$2
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
extract() {
    for corner in $corners; do
        EXTRACT_STAGE=$1 VIEW_CORNER=$corner openroad -exit -no_init -threads "$threads" \
            -log "$BUILD_DIR/extract_${1}_$corner.log" flow/octa/extract.tcl
    done
}

from=route
extract route
for round in $(seq 1 "$rounds"); do
    to=repair_$round
    status=0
    REPAIR_FROM=$from REPAIR_TO=$to openroad -exit -no_init -threads "$threads" \
        -log "$BUILD_DIR/$to.log" flow/octa/repair.tcl || status=$?
    if [ $status -eq 4 ]; then
        break
    elif [ $status -ne 0 ]; then
        exit $status
    fi
    flow/lib/eco_route.sh "$BUILD_DIR/${to}_placed.odb" "$BUILD_DIR/$to.odb" "$BUILD_DIR/${to}_route" \
        "$BUILD_DIR/${to}_route.log" "$threads"
    extract "$to"
    from=$to
done
cp "$BUILD_DIR/$from.odb" "$BUILD_DIR/repair.odb"
