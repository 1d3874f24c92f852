#!/usr/bin/env bash
# Full sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
make_command=${SIGNOFF_MAKE:-make}
logs=build/signoff/summary_logs
summary=build/signoff/summary.txt
pending=signoff/pending
mkdir -p "$logs"
rm -f "$summary"
# Steps and failures are counted in files, since some steps run side by side
# in subshells
failures=build/signoff/summary_failed
stepcount=build/signoff/summary_steps
rm -f "$failures" "$stepcount"
touch "$failures" "$stepcount"
fail() {
    echo "$1" >> "$failures"
}

# Own checks and the pending key that holds each one's miss
checks=(
    check-reset-x:four_state_reset
    check-reset-x-netlist:four_state_reset_netlist
    check-scan-shift:scan_shift
    check-vt-mix:slvt_share
    check-clock-skew:port_register_skew
    check-slice-floorplan:slice_floorplan
    check-top-floorplan:top_floorplan
    check-idle-power:idle_power
    check-idle-miter:
    check-idle-miter-top:
    check-eco-top-frozen:
)

# Write a step's verdict line to the summary
note() {
    printf '%-31s %-8s %s\n' "$1" "$2" "$3" | tee -a "$summary"
}

# Find the pending row of one of the project's own keys
pending_row() {
    [ -f "$pending" ] && awk -v key="$1" '$1 == key {found = 1} END {exit !found}' "$pending"
}

# Ask make whether it has a rule for a target
make_knows() {
    $make_command -pq FORCE 2>/dev/null | grep "^$1:" > /dev/null
}

# Run one step to its end and log it (1: name, then the command)
run_step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local start=$SECONDS
    echo "signoff_all: $name: $*"
    "$@" > "$log" 2>&1
    status=$?
    minutes=$(((SECONDS - start + 30) / 60))
    echo "$name" >> "$stepcount"
}

# Judge a build step by its exit status
build_step() {
    local name=$1
    run_step "$@"
    local targets
    targets=$(printf '%s\n' "${@:2}" | grep -vE -e '^--' -e '=' -e '/make$' -e '^make$' | xargs)
    if [ $status -eq 0 ]; then
        note "$name" pass "make $targets ($minutes min)"
    else
        note "$name" FAIL "make $targets: exit $status, $(grep -E 'Error|ERROR' "$logs/$name.log" | tail -1 | cut -c1-200)"
        fail "$name"
    fi
}

# Judge a sign-off run by its last line, its verdict
signoff_step() {
    local name=$1
    run_step "$@"
    local verdict
    verdict=$(tail -n 1 "$logs/$name.log" | grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)')
    case $verdict in
        "SIGNOFF PASS"*|"SIGNOFF OPEN"*)
            note "$name" "$(echo "$verdict" | cut -d' ' -f2)" "$verdict ($minutes min)" ;;
        "")
            note "$name" FAIL "no verdict line, exit $status"
            fail "$name" ;;
        *)
            note "$name" FAIL "$verdict"
            fail "$name" ;;
    esac
}

# Judge an own check by its exit status and last PASS or FAIL line, and
# hold it to its pending row
check_step() {
    local name=$1
    local key=$2
    shift 2
    run_step "$name" "$@"
    local verdict
    verdict=$(grep -E '^(PASS|FAIL)' "$logs/$name.log" | tail -1)
    [ -n "$verdict" ] || verdict="no PASS or FAIL line, exit $status"
    if [ $status -eq 0 ] && [[ $verdict == PASS* ]]; then
        if [ -n "$key" ] && pending_row "$key"; then
            note "$name" FAIL "$verdict, but $pending still lists $key"
            fail "$name"
        else
            note "$name" pass "$verdict"
        fi
    elif [ -n "$key" ] && pending_row "$key"; then
        note "$name" pending "$verdict ($pending: $key)"
    else
        note "$name" FAIL "$verdict"
        fail "$name"
    fi
}

# Name the commit, and say whether the tree differs from it
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
    commit="$commit with local changes"
fi
echo "signoff_all: $(date '+%F %T'), commit $commit, THREADS=$threads" | tee "$summary"

# Steps that wait for another branch wait for its flag file
flags=build/signoff/flags
rm -rf "$flags"
mkdir -p "$flags"
raise() {
    touch "$flags/$1"
}
await() {
    while [ ! -f "$flags/$1" ]; do sleep 20; done
}

# The late change's bench reads only the sources, so it runs beside the
# slice's build, on its own four threads
(
    build_step eco-bench $make_command --no-print-directory eco-bench THREADS="$threads"
    raise eco-bench
) &
bench_branch=$!

# Build the slice's final database, GDS and views
slice_targets="slice-final slice-final-views"
build_step slice-build $make_command --no-print-directory $slice_targets THREADS="$threads"

# Four branches side by side, each step waiting only for what it reads:
# - the top's build, which takes the top's own thread count (six at eight or
#   more), and its sign-off, which reads the slice's sign-off report;
# - the slice's sign-off, then the late change's slice layout (after its
#   bench) and that layout's sign-off;
# - the late change's top, built from the frozen top and the ECO slice's
#   views, and its sign-off, which reads the ECO slice's report;
# - the own checks, which read the final databases and the slice's views,
#   once the top is built, and the one on the ECO top once it is built.
# Flat timing of each pair of levels follows both of its sign-off runs.
(
    build_step top-build $make_command --no-print-directory top-final THREADS="$threads"
    raise top-build
    await slice-signoff
    signoff_step top-signoff signoff run signoff/wabash_tmr.toml --out build/signoff/wabash_tmr -j "$threads"
    raise top-signoff
) &
top_branch=$!
(
    signoff_step slice-signoff signoff run signoff/tmr_slice.toml --out build/signoff/tmr_slice -j "$threads"
    raise slice-signoff
    await eco-bench
    build_step eco-slice-build $make_command --no-print-directory slice-eco THREADS="$threads"
    raise eco-slice-build
    signoff_step eco-slice-signoff signoff run signoff/tmr_slice_eco.toml --out build/signoff/tmr_slice_eco -j "$threads"
    raise eco-slice-signoff
) &
slice_branch=$!
(
    await top-build
    await eco-slice-build
    build_step eco-top-build $make_command --no-print-directory top-eco-layout THREADS="$threads"
    raise eco-top-build
    await eco-slice-signoff

    # Wait for the frozen top's sign-off too: side by side the two ran the
    # machine out of memory and lost a routing tool to the kernel
    await top-signoff
    signoff_step eco-top-signoff signoff run signoff/wabash_tmr_eco.toml --out build/signoff/wabash_tmr_eco -j "$threads"
    raise eco-top-signoff
) &
eco_top_branch=$!

# Time a pair of levels flat, from the netlists and parasitics of their
# sign-off runs
flat() {
    local dir=$1
    shift
    if make_knows flat-timing; then
        check_step "$@" $make_command --no-print-directory flat-timing THREADS="$threads" FLAT_DIR="$dir" \
            FLAT_SLICE_DIR=build/signoff/$slice_run FLAT_TOP_DIR=build/signoff/$top_run
        sed 's/^/    /' "$dir/summary.txt" 2>/dev/null | tee -a "$summary"
    else
        note "$1" FAIL "make has no flat-timing target"
        fail "$1"
        echo "$1" >> "$stepcount"
    fi
}
(
    await top-signoff
    slice_run=tmr_slice top_run=wabash_tmr flat build/flat flat-timing flat_timing
    await eco-top-signoff
    slice_run=tmr_slice_eco top_run=wabash_tmr_eco flat build/flat_eco flat-timing-eco flat_timing_eco
) &
flat_branch=$!

# Run the own checks on the final databases, then each on its bad input
await top-build
check_step check-databases "" $make_command --no-print-directory check-databases
for entry in "${checks[@]}"; do
    target=${entry%%:*}
    [ "$target" = check-eco-top-frozen ] && await eco-top-build
    check_step "$target" "${entry#*:}" $make_command --no-print-directory "$target" THREADS="$threads"
done
for entry in "${checks[@]}"; do
    target=${entry%%:*}-selftest
    check_step "$target" "" $make_command --no-print-directory "$target" THREADS="$threads"
done
wait $bench_branch $top_branch $slice_branch $eco_top_branch $flat_branch

# Collect the hand-off package
build_step handoff $make_command --no-print-directory handoff

steps=$(wc -l < "$stepcount")
failed=$(xargs < "$failures")
if [ -z "$failed" ]; then
    note "make signoff" pass "$steps steps, every sign-off verdict PASS or OPEN, every own check passed or pending"
    exit 0
fi
note "make signoff" FAIL "$(wc -l < "$failures") of $steps steps failed: $failed"
exit 1
