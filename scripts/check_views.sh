#!/usr/bin/env bash
# Reads a level's hand-off views back with the tools that use them; fails on any read error or mismatch.
# usage: scripts/check_views.sh LEVEL_DIR REVISION   (build/octa A, build/octa_b B)
set -u
level=${1:?level folder}
revision=${2:?revision A or B}
views=$level/views
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
faults=0
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

fault() {
    echo "views: FAULT $*"
    faults=$((faults + 1))
}

# A warning from a reader is a fault, except the black boxes of the tap and filler cells, which have no Liberty.
read_log() {
    local log=$1
    local unexpected
    unexpected=$(grep -E '^(\[?ERROR|\[?WARNING|Error|Warning)' "$log" | grep -Ev 'module sky130_fd_sc_hd__(tapvpwrvgnd_1|fill_[0-9]+) not found')
    if [ -n "$unexpected" ]; then
        fault "$log: $(echo "$unexpected" | head -n 3)"
    fi
    grep '^views: ' "$log"
}

# files
files="$level/final.gds $views/octa.lef $views/octa.v $views/octa_func.sdc $views/octa_shift.sdc"
for corner in $corners; do
    files="$files $views/octa_$corner.lib $views/octa_$corner.spef"
done
for file in $files; do
    [ -s "$file" ] || fault "$file is missing or empty"
done
if [ $faults -gt 0 ]; then
    echo "views: $level, $faults faults"
    exit 1
fi

# abstract and Liberty in a chip top (OpenROAD)
log=$level/views_check_abstract.log
VIEW_DIR=$views openroad -exit -no_init -threads 1 -log "$log" scripts/views_abstract.tcl > /dev/null 2>&1 \
    || fault "abstract and Liberty read-back failed, see $log"
read_log "$log"

# netlist, SPEF and SDC at each corner and in each mode (OpenSTA)
for corner in $corners; do
    for mode in func shift; do
        log=$level/views_check_${mode}_$corner.log
        VIEW_DIR=$views VIEW_CORNER=$corner VIEW_MODE=$mode VIEW_REVISION=$revision \
            sta -no_init -exit -threads 1 scripts/views_timing.tcl > "$log" 2>&1 \
            || fault "netlist read-back at $corner in $mode failed, see $log"
        read_log "$log"
    done
done

# layout (KLayout)
log=$level/views_check_gds.log
klayout -zz -r scripts/views_gds.py -rd gds="$level/final.gds" -rd lef="$views/octa.lef" > "$log" 2>&1 \
    || fault "GDS read-back failed, see $log"
read_log "$log"

echo "views: $level (revision $revision), $faults faults"
[ $faults -eq 0 ]
