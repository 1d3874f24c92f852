#!/usr/bin/env bash
# CI test steps
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
passed=0
failed=0
failures=()

# run one step and count it
step() {
    local name="$1"
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# require a sign-off verdict line from a run's output
verdict() {
    local log="$1"
    shift
    signoff "$@" 2>&1 | tee "$log"
    local rc=${PIPESTATUS[0]}
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' && [ "$rc" -eq 0 ]
}

mkdir -p build/ci

# function checks of both levels, run side by side
verdict build/ci/slice_function.log run signoff/tmr_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_tmr_slice > /dev/null 2>&1 &
slice_job=$!
step "top function (lock, design, bench, coverage, mutants)" verdict build/ci/top_function.log run signoff/wabash_tmr.toml --only lock,design,bench,coverage,mutants -j 10 --out build/signoff/ci_wabash_tmr
step "slice function (lock, design, bench, coverage, mutants)" wait $slice_job
tail -n 30 build/ci/slice_function.log

# gated against free clocks at both levels
step "slice gated-against-free miter" make check-idle-miter THREADS="$threads"
step "top gated-against-free miter" make check-idle-miter-top THREADS="$threads"

# the slice view merge takes a good grid and refuses spoilt ones
step "slice view merge and its bad inputs" make merge-views-selftest

# the model-error summary takes a good case and refuses spoilt ones
step "model-error summary and its bad inputs" make model-error-selftest

# slice flow through global placement, with its own checks
step "slice flow through global placement and its checks" make slice-gpl THREADS="$threads"
step "slice checks refuse a bad layout" make slice-check-bad THREADS="$threads"

# early sign-off of each level
step "slice early sign-off" verdict build/ci/slice_early.log run signoff/tmr_slice.toml --early build/tmr_slice/5_place.odb --out build/signoff/tmr_slice.early
step "top synthesis" make top-synth THREADS="$threads"
step "top early sign-off" verdict build/ci/top_early.log run signoff/wabash_tmr.toml -D views=build/slice_views --early build/wabash_tmr/synth.v --out build/signoff/wabash_tmr.early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
