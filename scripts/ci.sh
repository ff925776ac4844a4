#!/usr/bin/env bash
# Landing checks; each counts as one pass or failure
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL (last lines of $out/$name.log)"
        tail -n 15 "$out/$name.log" | sed 's/^/    /'
    fi
}

# signoff prints OPEN or PARTIAL and exits 0 when only listed misses failed
verdict() {
    local log=$1
    shift
    "$@" | tee "$log.run"
    grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log.run"
}

# a background check's status, with its output
finish() {
    wait "$1"
    local status=$?
    cat "$2"
    return $status
}

# The function checks need no layout, so they run beside the flow, which is the longest step.
verdict "$out/function" signoff run signoff/octa.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-function" \
    > "$out/function.run.log" 2>&1 &
function_job=$!

# flow through placement
step place make place

# Early sign-off of both levels on the placed database runs beside the project's own checks of the placement
# (constraints, macros, supplies, floorplan) and of the RTL.
verdict "$out/early_octa" signoff run signoff/octa.toml --early build/octa/place.odb --out "$out/signoff-early-octa" \
    > "$out/early_octa.run.log" 2>&1 &
early_octa=$!
verdict "$out/early_octa_b" signoff run signoff/octa_b.toml --early build/octa/place.odb --out "$out/signoff-early-octa_b" \
    > "$out/early_octa_b.run.log" 2>&1 &
early_octa_b=$!
step check_place make check_place
step check_floorplan make check_floorplan
step check_floorplan_fails make check_floorplan_self_test

# own checks of the RTL
step reset_xcheck scripts/reset_xcheck.sh
step reset_xcheck_fails scripts/reset_xcheck.sh --self-test

step function finish "$function_job" "$out/function.run.log"
step early_octa finish "$early_octa" "$out/early_octa.run.log"
step early_octa_b finish "$early_octa_b" "$out/early_octa_b.run.log"

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
((failed == 0))
