#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Runs each testbench run and reports its result
# ============================================================================

set -u

logs=$1
shift
mkdir -p "$logs"

# Plusargs and the first clock's period are taken as sign-off takes them,
# from the build's design description
design=${DESIGN_JSON:-design.json}
period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
runs=$(python3 -c "import json; print('\\n'.join(json.load(open('$design'))['bench']['plusargs']))")
if [ -z "$runs" ]; then
    echo "no bench runs in $design"
    exit 1
fi

failed=0
total_start=$(date +%s%N)
while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$logs/$name.log"
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    "$@" $plusargs "+period_ns=$period" > "$log" 2>&1
    status=$?
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    # The simulator's own closing lines begin with "- "
    last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    cycles=$(sed -n 's/^FIGURE cycles \([0-9]*\)$/\1/p' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        result=PASS
    else
        result=FAIL
        failed=1
    fi
    printf '%-26s %s %9s cycles %3d.%03d s\n' "$name" "$result" "${cycles:-?}" \
        $((milliseconds / 1000)) $((milliseconds % 1000))
    if [ "$result" = FAIL ]; then
        grep -m 5 "BENCH FAIL" "$log" | sed 's/^/    /'
    fi
done <<< "$runs"

milliseconds=$((($(date +%s%N) - total_start) / 1000000))
printf '%-26s %s %20d.%03d s\n' "all runs" "$([ $failed -eq 0 ] && echo PASS || echo FAIL)" \
    $((milliseconds / 1000)) $((milliseconds % 1000))
exit $failed
