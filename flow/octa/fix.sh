#!/bin/bash
# Split of the data nets that still miss the transition limit after the repair rounds, a detailed route of the
# changed nets, and extraction of the result.
# usage: fix.sh THREADS (BUILD_DIR from the environment)
set -eu
threads=$1
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
extract() {
    for corner in $2; do
        EXTRACT_STAGE=$1 VIEW_CORNER=$corner openroad -exit -no_init -threads "$threads" \
            -log "$BUILD_DIR/extract_${1}_$corner.log" flow/octa/extract.tcl
    done
}

extract repair ss_100C_1v60
status=0
openroad -exit -no_init -threads "$threads" -log "$BUILD_DIR/fix.log" flow/octa/fix.tcl || status=$?
if [ $status -eq 4 ]; then
    cp "$BUILD_DIR/repair.odb" "$BUILD_DIR/fix.odb"
    exit 0
elif [ $status -ne 0 ]; then
    exit $status
fi
flow/lib/eco_route.sh "$BUILD_DIR/fix_placed.odb" "$BUILD_DIR/fix.odb" "$BUILD_DIR/fix_route" \
    "$BUILD_DIR/fix_route.log" "$threads"
extract fix "$corners"
