#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous-integration steps of both builds
# ============================================================================
set -u
cd "$(dirname "$0")/.."

# CI runs alone on the machine at a stop. Its steps run in five lanes side
# by side, whose thread counts add up to the machine's 15 cores: 8 for the
# unit tests, whose C++ builds take most of CI's time, 3 for the sign-off
# functions and 2 for each build's flow. The build folder is CI's own, so
# its layout stamps need not match make signoff's.
logs=build/ci
results=$logs/results.txt
mkdir -p "$logs"
rm -f "$results"
start_all=$SECONDS

# step NAME COMMAND... runs one step, logs it and notes the result
step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS $name $((SECONDS - start))" >>"$results"
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        echo "FAIL $name $((SECONDS - start))" >>"$results"
        echo "--- $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log"
    fi
    grep -E '^(PASS|FAIL|ERROR|OPEN|SIGNOFF) ' "$log" | sed "s/^/    $name: /" || true
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Sources, the ram32 design file and the unit tests at L = 2
sources() {
    step model          make model-test
    step cases          make cases-check
    step design-ram32   make design-ram32-check
    step unit           make -j 2 unit UNIT_LANES=2 ENABLE_LANES=2 THREADS=4
}

# Sign-off functions of the shared RTL on the ram64 build, the checks of
# the ram32 build's own design description, and the four-state reset check
# of both builds with the faulty copies of the drain
functions() {
    step signoff        signoff run signoff/frg_slice.toml --only lock,design,bench,mutants,coverage -j 3 \
                          --out build/ci/signoff-ram64
    step signoff-ram32  signoff run signoff/frg_slice_ram32.toml --only lock,design,bench -j 2 \
                          --out build/ci/signoff-ram32
    step xcheck         make xcheck THREADS=3
    step xcheck-ram32   make xcheck MEMORY=ram32 THREADS=3
    step xcheck-bad     make xcheck-bad THREADS=3
    step drain-bad      make unit-reset-ports-drain-bad THREADS=3
}

# Flow through global placement of one build, with its checks
flow() {
    local memory=$1
    step "place-$memory"       make place MEMORY="$memory" THREADS=2
    step "floorplan-$memory"   make check-floorplan MEMORY="$memory"
    step "equivalence-$memory" make equivalence MEMORY="$memory" THREADS=2
    step "early-$memory"       make early MEMORY="$memory" THREADS=2
}

sources &
functions &
flow ram64 &
flow ram32 &
step lef-bad make check-lef-bad &
wait

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
if ((failed > 0)); then
    echo "failed steps: $(grep '^FAIL' "$results" | cut -d' ' -f2 | paste -sd' ')"
fi
echo "$passed passed, $failed failed in $((SECONDS - start_all)) s"
((failed == 0))
