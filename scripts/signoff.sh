#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Whole sign-off of both builds: layouts, the command and own scripts
# ============================================================================
set -u
cd "$(dirname "$0")/.."

# Every make call that touches a layout gets the same thread count, since
# the stages' stamps include it and another count would lay the slice out
# again. The sign-off command runs one configuration at a time in one lane
# of 8 threads; the own scripts and the second workload run beside it in a
# second lane, and the tests of the sources in a third, of 3 and 4 threads.
threads=${THREADS:-8}
test_threads=${TEST_THREADS:-3}
logs=build/signoff-steps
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
    echo "=== $name: $*"
    if "$@" >"$log" 2>&1; then
        echo "PASS $name $((SECONDS - start))" >>"$results"
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        echo "FAIL $name $((SECONDS - start))" >>"$results"
        echo "--- $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log"
    fi
}

# The build's folder, sign-off configuration and output folders
build_dir()   { if [ "$1" = ram32 ]; then echo build/ram32; else echo build; fi; }
config_of()   { if [ "$1" = ram32 ]; then echo signoff/frg_slice_ram32.toml; else echo signoff/frg_slice.toml; fi; }
name_of()     { basename "$(config_of "$1")" .toml; }

# ----------------------------------------------------------------------------
# Layout and views of one build
# ----------------------------------------------------------------------------
layout() {
    local memory=$1
    local dir
    dir=$(build_dir "$memory")
    step "layout-$memory" make eco MEMORY="$memory" THREADS="$threads"
    step "views-$memory"  make views MEMORY="$memory" THREADS="$threads" RUN="${RUN:-unrecorded}"
    step "bumps-$memory"  bash -c "python3 flow/bump_sources.py --def $dir/flow/eco/frg_slice.def \
                                     --out $logs/bumps-$memory.toml && cmp $logs/bumps-$memory.toml signoff/bumps.toml"
}

# ----------------------------------------------------------------------------
# Sign-off command on one build
# ----------------------------------------------------------------------------
# SIGNOFF_ARGS passes more options, such as --record after a change that
# moves the recorded figures.
signoff_command() {
    local memory=$1
    local config name
    config=$(config_of "$memory")
    name=$(name_of "$memory")
    # shellcheck disable=SC2086
    step "command-$memory" signoff run "$config" -j "$threads" ${SIGNOFF_ARGS:-}
    tail -n 60 "$logs/command-$memory.log"
    step "power-$memory" python3 flow/power_by_part.py --instances "build/signoff/$name/power/instances.tsv"
}

# The second workload runs only the bench, power and drop checks, so it
# stands in the other lane.
half_workload() {
    local memory=$1
    local config
    config=$(config_of "$memory")
    step "half-$memory" signoff run "$config" -D workload=workload_half --only bench,power,ir -j "$test_threads" \
                          --out "build/signoff-half-$memory"
    tail -n 12 "$logs/half-$memory.log"
    step "half-power-$memory" python3 flow/power_by_part.py --instances "build/signoff-half-$memory/power/instances.tsv"
}

# ----------------------------------------------------------------------------
# Own scripts on one build's final layout
# ----------------------------------------------------------------------------
own_checks() {
    local memory=$1
    local make_build=(make MEMORY="$memory" THREADS="$threads")
    step "clocks-$memory"     "${make_build[@]}" clock-check
    step "ports-$memory"      "${make_build[@]}" state-file-report
    step "scan-$memory"       "${make_build[@]}" scan-flush CHECK_STAGE=eco
    step "slvt-$memory"       "${make_build[@]}" slvt-share CHECK_STAGE=eco
    step "outline-$memory"    "${make_build[@]}" area-outline CHECK_STAGE=eco
    step "floorplan-$memory"  "${make_build[@]}" check-floorplan
    step "chains-$memory"     "${make_build[@]}" check-chains
    step "lef-$memory"        "${make_build[@]}" check-lef
    step "lef-same-$memory"   "${make_build[@]}" lef-same
    step "views-check-$memory" "${make_build[@]}" views-check
    step "hold-$memory"       "${make_build[@]}" hold-report
    step "repair-$memory"     "${make_build[@]}" repair-report
    step "spares-$memory"     "${make_build[@]}" spare-report
    step "spares-bad-$memory" "${make_build[@]}" spare-report-bad
    step "units-$memory"      "${make_build[@]}" unit-cells
    step "equivalence-$memory"     "${make_build[@]}" equivalence-final
    step "equivalence-bad-$memory" "${make_build[@]}" equivalence-final-bad
}

# ----------------------------------------------------------------------------
# Tests of the shared sources
# ----------------------------------------------------------------------------
# The unit tests at every lane count, the ram32 wrapper's own test and
# design file, the four-state run, the faulty copies of the top and the
# drain, and the hand mutants of the facet enable and the tile clear, each
# with its bad case
source_tests() {
    step unit              make -j 2 unit THREADS=2
    step unit-sram32-bad   make unit-sram32-bad THREADS="$test_threads"
    step design-ram32      make design-ram32-check
    step design-ram32-bad  make design-ram32-check-bad
    step xcheck            make xcheck THREADS="$test_threads"
    step xcheck-ram32      make xcheck MEMORY=ram32 THREADS="$test_threads"
    step xcheck-bad        make xcheck-bad THREADS="$test_threads"
    step reset-ports-bad   make unit-reset-ports-bad THREADS="$test_threads"
    step drain-bad         make unit-reset-ports-drain-bad THREADS="$test_threads"
    step enable-mutants     make enable-mutants THREADS="$test_threads"
    step enable-mutants-bad make enable-mutants-bad THREADS="$test_threads"
    step clear-mutants      make clear-mutants THREADS="$test_threads"
    step clear-mutants-bad  make clear-mutants-bad THREADS="$test_threads"
}

# Both layouts side by side, then three lanes
layout ram64 &
layout ram32 &
wait

{ signoff_command ram64; signoff_command ram32; } &
{ own_checks ram64; own_checks ram32; half_workload ram64; half_workload ram32; } &
source_tests &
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
