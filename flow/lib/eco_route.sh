#!/bin/bash
# Detailed route of a changed database, started again in a new session after each DRT-1231.
# usage: eco_route.sh IN.odb OUT.odb REPORT_PREFIX LOG THREADS
set -u
in=$1 out=$2 prefix=$3 log=$4 threads=$5
work=$prefix.attempt.odb
cp "$in" "$work"
rm -f "$prefix.access.txt"
for attempt in 1 2 3 4 5 6 7 8; do
    ROUTE_IN=$work ROUTE_OUT=$out ROUTE_REPORTS=$prefix \
        openroad -exit -no_init -threads "$threads" -log "$log.$attempt" flow/lib/eco_route.tcl
    status=$?
    if [ $status -ne 3 ]; then
        rm -f "$work"
        exit $status
    fi
done
echo "route: still stopping on pins without access points after eight sessions" >&2
exit 1
