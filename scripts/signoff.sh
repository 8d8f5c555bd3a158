#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Whole sign-off: every stage to GDS, the ECO, the command and own scripts
# ============================================================================
set -u
cd "$(dirname "$0")/.."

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
step clocks     make clock-check
step ports      make state-file-report
step scan       make scan-flush CHECK_STAGE=eco THREADS="$threads"
step slvt       make slvt-share CHECK_STAGE=eco
step outline    make area-outline CHECK_STAGE=eco
step floorplan  make check-floorplan
step lef        make check-lef
step views-check make views-check
step hold       make hold-report
step units      make unit-cells
step xcheck     make xcheck THREADS="$threads"

# Facet enable ECO on release 2.1's routed database, and its sign-off.
# ECO_SIGNOFF_ARGS passes more options to the ECO's command, such as --record.
step eco-source  make eco-source THREADS="$threads"
step eco-synth   make eco-synth THREADS="$threads"
step eco-layout  make enable THREADS="$threads"
step eco-views   make enable-views THREADS="$threads" RUN="${RUN:-unrecorded}"
step eco-command signoff run signoff/frg_slice_eco.toml -j "$threads" ${ECO_SIGNOFF_ARGS:-}
tail -n 60 build/signoff-steps/eco-command.log
step eco-half    signoff run signoff/frg_slice_eco.toml -D workload=workload_half --only bench,power,ir -j "$threads"
tail -n 12 build/signoff-steps/eco-half.log
step eco-clocks  make enable-clock-check THREADS="$threads"
step eco-ports   make enable-state-file-report THREADS="$threads"
step eco-scan    make enable-scan-flush THREADS="$threads"
step eco-slvt    make enable-slvt-share THREADS="$threads"
step eco-outline make enable-area-outline THREADS="$threads"
step eco-lef     make enable-check-lef THREADS="$threads"
step eco-lef-same make enable-lef-same THREADS="$threads"
step eco-views-check make enable-views-check THREADS="$threads"
step eco-hold    make enable-hold-report THREADS="$threads"
step eco-units   make enable-unit-cells THREADS="$threads"
step eco-unit    make enable-unit THREADS="$threads"
step eco-xcheck  make enable-xcheck THREADS="$threads"
step eco-mutants make eco-patch-mutants THREADS="$threads"
step eco-mutants-bad make eco-patch-mutants-bad THREADS="$threads"

if ((failed > 0)); then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
