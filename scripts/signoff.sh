#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Whole sign-off: every stage to GDS, the command and own scripts
# ============================================================================
set -u
cd "$(dirname "$0")/.."

# Every make call gets the same thread count, since the stages' stamps
# include it and another count would lay the slice out again.
threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/signoff-steps/$name.log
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
}

mkdir -p build/signoff-steps

# Layout, ECO and views
step layout     make eco THREADS="$threads"
step views      make views THREADS="$threads" RUN="${RUN:-unrecorded}"
step bumps      bash -c "python3 flow/bump_sources.py --def build/flow/eco/frg_slice.def --out build/signoff-steps/bumps.toml \
                         && cmp build/signoff-steps/bumps.toml signoff/bumps.toml"

# Sign-off command
# SIGNOFF_ARGS passes more options, such as --record after a change that
# moves the recorded figures.
step command    signoff run signoff/frg_slice.toml -j "$threads" ${SIGNOFF_ARGS:-}
tail -n 60 build/signoff-steps/command.log

# Own scripts
step clocks     make clock-check THREADS="$threads"
step ports      make state-file-report THREADS="$threads"
step scan       make scan-flush CHECK_STAGE=eco THREADS="$threads"
step slvt       make slvt-share CHECK_STAGE=eco THREADS="$threads"
step outline    make area-outline CHECK_STAGE=eco THREADS="$threads"
step floorplan  make check-floorplan THREADS="$threads"
step chains     make check-chains THREADS="$threads"
step lef        make check-lef THREADS="$threads"
step lef-same   make lef-same THREADS="$threads"
step views-check make views-check THREADS="$threads"
step hold       make hold-report THREADS="$threads"
step repair     make repair-report THREADS="$threads"
step spares     make spare-report THREADS="$threads"
step spares-bad make spare-report-bad THREADS="$threads"
step power      python3 flow/power_by_part.py --instances build/signoff/frg_slice/power/instances.tsv
step units      make unit-cells THREADS="$threads"
step xcheck     make xcheck THREADS="$threads"

# Power with facets 4 to 7 disabled, and the facet enable logic's mutants
step half        signoff run signoff/frg_slice.toml -D workload=workload_half --only bench,power,ir -j "$threads" \
                   --out build/signoff-half
tail -n 12 build/signoff-steps/half.log
step half-power python3 flow/power_by_part.py --instances build/signoff-half/power/instances.tsv
step unit-lanes        make unit-enable unit-survivors THREADS="$threads"
step enable-mutants     make enable-mutants THREADS="$threads"
step enable-mutants-bad make enable-mutants-bad THREADS="$threads"

# Tile clear fix in the metal layers of release 3.1's layout (release 3.2),
# its own sign-off configuration, and the own checks on the fixed layout
step clear-source   make clear-source THREADS="$threads"
step clear-synth    make clear-synth THREADS="$threads"
step clear          make clear THREADS="$threads"
step clear-views    make clear-views THREADS="$threads" RUN="${RUN:-unrecorded}"
step clear-command  signoff run signoff/frg_slice_clear.toml -j "$threads" ${SIGNOFF_ARGS:-}
tail -n 60 build/signoff-steps/clear-command.log
step clear-clocks   make clear-clock-check THREADS="$threads"
step clear-ports    make clear-state-file-report THREADS="$threads"
step clear-scan     make clear-scan-flush THREADS="$threads"
step clear-scan-bad make clear-scan-flush-bad THREADS="$threads"
step clear-chains   make clear-check-chains THREADS="$threads"
step clear-chains-bad make clear-check-chains-bad THREADS="$threads"
step clear-slvt     make clear-slvt-share THREADS="$threads"
step clear-outline  make clear-area-outline THREADS="$threads"
step clear-lef-same make clear-lef-same THREADS="$threads"
step clear-views-check make clear-views-check THREADS="$threads"
step clear-hold     make clear-hold-report THREADS="$threads"
step clear-spares   make clear-spare-report THREADS="$threads"
step clear-spares-bad make clear-spare-report-bad THREADS="$threads"
step clear-equivalence make clear-equivalence THREADS="$threads"
step clear-equivalence-bad make clear-equivalence-bad THREADS="$threads"
step clear-power    python3 flow/power_by_part.py --instances build/signoff/frg_slice_clear-workload/power/instances.tsv
step clear-half     signoff run signoff/frg_slice_clear.toml -D workload=workload_half --only bench,power,ir -j "$threads" \
                      --out build/signoff-clear-half
tail -n 12 build/signoff-steps/clear-half.log
step clear-half-power python3 flow/power_by_part.py --instances build/signoff-clear-half/power/instances.tsv
step clear-test     make clear-test THREADS="$threads"
step clear-xcheck   make clear-xcheck THREADS="$threads"
step clear-mutants  make clear-mutants THREADS="$threads"
step clear-mutants-bad make clear-mutants-bad THREADS="$threads"

if ((failed > 0)); then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
