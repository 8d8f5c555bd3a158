#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous-integration steps of the slice
# ============================================================================
set -u
cd "$(dirname "$0")/.."

# CI runs alone on the machine at a stop, so its builds take 8 of the 15
# cores; the layout's stamps include the count, as in make signoff
threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log"
    fi
    grep -E '^(PASS|FAIL|ERROR|OPEN|SIGNOFF) ' "$log" || true
}

mkdir -p build/ci

# Sources alone
step model      make model-test
step cases      make cases-check
step unit       make unit THREADS="$threads" ENABLE_LANES=2
step signoff    signoff run signoff/frg_slice.toml --only lock,design,bench,mutants,coverage -j "$threads"

# Tile clear fix: the patched copy's unit tests and the sign-off functions
# of its own configuration
step clear-source make clear-source THREADS="$threads"
step clear-unit   make clear-unit THREADS="$threads"
step clear-signoff signoff run signoff/frg_slice_clear.toml --only lock,design,bench,mutants,coverage -j "$threads"

# Flow through global placement
step place      make place THREADS="$threads"
step floorplan  make check-floorplan
step lef-bad    make check-lef-bad
step equivalence make equivalence THREADS="$threads"
step early      make early THREADS="$threads"

if ((failed > 0)); then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
