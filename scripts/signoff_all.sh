#!/usr/bin/env bash
# Full sign-off, in one of four scopes:
#   all     everything below in one chain, each step started as soon as
#           its inputs exist
#   design  both frozen levels from a clean checkout: the slice's and the
#           top's builds and sign-off runs with the release bars, flat
#           timing, the own checks and the hand-off package
#   eco     the zero-echo ECO (E1): its bench, the ECO slice and ECO top,
#           their sign-off runs, the ECO top's frozen comparison and flat
#           timing of the ECO
#   eco2    the probe ECO (E2), in metal alone on E1's layouts, in the same
#           steps
# The ECO scopes build what they start from where build/ lacks it.
set -uo pipefail
cd "$(dirname "$0")/.."

scope=${1:-all}
case $scope in
    all) tag="" ;;
    design) tag="_design" ;;
    eco) tag="_eco" ;;
    eco2) tag="_eco2" ;;
    *) echo "signoff_all: unknown scope '$scope' (all, design, eco or eco2)"; exit 2 ;;
esac
[ -x /usr/bin/time ] || { echo "signoff_all: FAIL: no /usr/bin/time to measure the steps' memory"; exit 2; }

threads=${THREADS:-8}
# Threads of the detailed route alone, at both levels. Its result does not
# depend on the count (runs/release-06-thread-count.rst), and in the design
# scope nothing else of weight runs beside either level's route.
route_threads=${ROUTE_THREADS:-14}
make_command=${SIGNOFF_MAKE:-make}
logs=build/signoff/summary${tag}_logs
summary=build/signoff/summary${tag}.txt
pending=signoff/pending
mkdir -p "$logs"
rm -f "$summary"
# Steps and failures are counted in files, since some steps run side by side
# in subshells
failures=build/signoff/summary${tag}_failed
stepcount=build/signoff/summary${tag}_steps
steptimes=build/signoff/summary${tag}_times.txt
rm -f "$failures" "$stepcount" "$steptimes"
touch "$failures" "$stepcount" "$steptimes"
fail() {
    echo "$1" >> "$failures"
    touch "$flags/$1.failed"
}

# Own checks of the frozen design and the pending key that holds each one's
# miss. The idle-power check runs in a branch of its own, since it is the
# longest.
checks=(
    check-reset-x:four_state_reset
    check-reset-x-netlist:four_state_reset_netlist
    check-scan-shift:scan_shift
    check-vt-mix:slvt_share
    check-clock-skew:port_register_skew
    check-slice-floorplan:slice_floorplan
    check-top-floorplan:top_floorplan
)
# Checks that read only the sources
source_checks=(
    check-idle-miter:
    check-idle-miter-top:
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
    local started
    started=$(date '+%T')
    echo "signoff_all: $started $name: $*"
    /usr/bin/time -f '%M' -o "$logs/$name.memory" "$@" > "$log" 2>&1
    status=$?
    minutes=$(((SECONDS - start + 30) / 60))
    peak=$(awk '/^[0-9]+$/ {printf "%.1f GiB", $1 / 1048576}' "$logs/$name.memory" 2>/dev/null)
    printf '%-31s %s %5d min  %s\n' "$name" "$started" "$minutes" "${peak:-unmeasured}" >> "$steptimes"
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
        return 1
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
            fail "$name"
            return 1 ;;
        *)
            note "$name" FAIL "$verdict"
            fail "$name"
            return 1 ;;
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

# Run a list of own checks, then each on its bad input
check_list() {
    local entry target
    for entry in "$@"; do
        target=${entry%%:*}
        check_step "$target" "${entry#*:}" $make_command --no-print-directory "$target" THREADS="$threads"
    done
    for entry in "$@"; do
        target=${entry%%:*}-selftest
        check_step "$target" "" $make_command --no-print-directory "$target" THREADS="$threads"
    done
}

# Time a pair of levels flat, from the netlists and parasitics of their
# sign-off runs (1: folder, 2: slice run, 3: top run, 4: step name, 5: the
# pending key that would hold its miss)
flat() {
    local dir=$1 slice_run=$2 top_run=$3 name=$4 key=$5
    if make_knows flat-timing; then
        check_step "$name" "$key" $make_command --no-print-directory flat-timing THREADS="$threads" FLAT_DIR="$dir" \
            FLAT_SLICE_DIR=build/signoff/$slice_run FLAT_TOP_DIR=build/signoff/$top_run
        sed 's/^/    /' "$dir/summary.txt" 2>/dev/null | tee -a "$summary"
    else
        note "$name" FAIL "make has no flat-timing target"
        fail "$name"
        echo "$name" >> "$stepcount"
    fi
}

# Compare a slice's shipped views with flat timing at the slices' input
# pins, on the sign-off folders of a pair of levels, and read the largest
# slew into a slice pin at each corner (1: folder, 2: slice run, 3: top run,
# 4: the slice's views, 5: step name)
model_error() {
    local dir=$1 slice_run=$2 top_run=$3 views=$4 name=$5
    check_step "$name" "" $make_command --no-print-directory model-error THREADS="$threads" MODEL_ERROR_DIR="$dir" \
        MODEL_SLICE_DIR=build/signoff/$slice_run MODEL_TOP_DIR=build/signoff/$top_run MODEL_VIEWS_DIR="$views"
    sed 's/^/    /' "$dir/summary.txt" 2>/dev/null | tee -a "$summary"
}

# Name the commit, and say whether the tree differs from it
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
    commit="$commit with local changes"
fi
echo "signoff_all: $(date '+%F %T'), scope $scope, commit $commit, THREADS=$threads, ROUTE_THREADS=$route_threads" \
    | tee "$summary"

# Steps that wait for another branch wait for its flag file
flags=build/signoff/flags${tag}
rm -rf "$flags"
mkdir -p "$flags"
raise() {
    touch "$flags/$1"
}
await() {
    while [ ! -f "$flags/$1" ]; do
        if [ -f "$flags/$1.failed" ]; then
            note "${FUNCNAME[1]}" skipped "its remaining steps, since $1 failed"
            return 1
        fi
        sleep 20
    done
}

# Branches of the chain. Each runs its steps in order and raises a flag
# when a step that others read has ended.
source_checks_branch() {
    check_list "${source_checks[@]}"
}

slice_branch() {
    build_step slice-build $make_command --no-print-directory slice-final slice-final-views \
        THREADS="$threads" ROUTE_THREADS="$route_threads" || return 1
    raise slice-build
    signoff_step slice-signoff signoff run signoff/tmr_slice.toml --release \
        --out build/signoff/tmr_slice -j "$threads" || return 1
    raise slice-signoff
}

# The top's build takes the top's own thread count (six at eight or more)
# but ROUTE_THREADS in its detailed route. Its sign-off reads the slice's.
top_branch() {
    await slice-build || return 1
    build_step top-build $make_command --no-print-directory top-final THREADS="$threads" \
        ROUTE_THREADS="$route_threads" || return 1
    raise top-build
    await slice-signoff || return 1
    signoff_step top-signoff signoff run signoff/wabash_tmr.toml --release \
        --out build/signoff/wabash_tmr -j "$threads" || return 1
    raise top-signoff
    flat build/flat tmr_slice wabash_tmr flat-timing flat_timing
    model_error build/model_error tmr_slice wabash_tmr build/tmr_slice/views model-error
}

# The idle-power check, the longest own check, in a branch of its own
power_branch() {
    await top-build || return 1
    check_list check-idle-power:idle_power
}

own_checks_branch() {
    await top-build || return 1
    check_step check-databases "" $make_command --no-print-directory check-databases
    check_list "${checks[@]}"
}

# The ECO benches read only the sources, so that a wrong change stops
# before its layout
bench_branch() {
    build_step eco-bench $make_command --no-print-directory eco-bench THREADS="$threads" || return 1
    raise eco-bench
    build_step eco2-bench $make_command --no-print-directory eco2-bench THREADS="$threads" || return 1
    raise eco2-bench
}

# E1 on the routed slice, then its sign-off with the release bars. Its
# router takes about 17 GB and the top's about 23 GB, so it waits for the
# top's build, and E2's round waits for it in turn.
eco_slice_branch() {
    await slice-build || return 1
    [ "$scope" != all ] || await top-build || return 1
    await eco-bench || return 1
    build_step eco-slice-build $make_command --no-print-directory slice-eco THREADS="$threads" || return 1
    raise eco-slice-build
    signoff_step eco-slice-signoff signoff run signoff/tmr_slice_eco.toml --release \
        --out build/signoff/tmr_slice_eco -j "$threads" || return 1
    raise eco-slice-signoff
}

# E2 in metal alone on the E1 slice, then its sign-off with the release bars
eco2_slice_branch() {
    await eco-slice-build || return 1
    await eco2-bench || return 1
    build_step eco2-slice-build $make_command --no-print-directory slice-eco2 THREADS="$threads" || return 1
    raise eco2-slice-build
    signoff_step eco2-slice-signoff signoff run signoff/tmr_slice_eco2.toml --release \
        --out build/signoff/tmr_slice_eco2 -j "$threads" || return 1
    raise eco2-slice-signoff
}

# The ECO tops keep the frozen top's instances and wires on the ECO slices'
# views. Their sign-off runs go without the release bars, since their frozen
# checks are open tool items in signoff/pending. They wait for the run
# before them, which holds the machine's memory to two top sign-off runs.
eco_top_branch() {
    await top-build || return 1
    await eco-slice-build || return 1
    build_step eco-top-build $make_command --no-print-directory top-eco-layout THREADS="$threads" || return 1
    check_list check-eco-top-frozen:
    raise eco-top-build
    await eco-slice-signoff || return 1
    await top-signoff || return 1
    signoff_step eco-top-signoff signoff run signoff/wabash_tmr_eco.toml \
        --out build/signoff/wabash_tmr_eco -j "$threads" || return 1
    raise eco-top-signoff
    flat build/flat_eco tmr_slice_eco wabash_tmr_eco flat-timing-eco flat_timing_eco
    model_error build/model_error_eco tmr_slice_eco wabash_tmr_eco build/tmr_slice_eco/views model-error-eco
}

eco2_top_branch() {
    await eco-top-build || return 1
    await eco2-slice-build || return 1
    build_step eco2-top-build $make_command --no-print-directory top-eco2-layout THREADS="$threads" || return 1
    check_list check-eco2-top-frozen:
    await eco2-slice-signoff || return 1
    if [ "$scope" = all ]; then
        await eco-slice-signoff || return 1
        await top-signoff || return 1
    fi
    signoff_step eco2-top-signoff signoff run signoff/wabash_tmr_eco2.toml \
        --out build/signoff/wabash_tmr_eco2 -j "$threads" || return 1
    flat build/flat_eco2 tmr_slice_eco2 wabash_tmr_eco2 flat-timing-eco2 flat_timing_eco2
    model_error build/model_error_eco2 tmr_slice_eco2 wabash_tmr_eco2 build/tmr_slice_eco2/views model-error-eco2
}

# Raise the flags of what an ECO scope starts from, building it where
# build/ lacks it
prior() {
    local flag=$1
    shift
    if [ -n "${1:-}" ]; then
        build_step "$flag" $make_command --no-print-directory "$@" THREADS="$threads" \
            ROUTE_THREADS="$route_threads" || return 1
    fi
    raise "$flag"
}

branches=()
start_branch() {
    "$@" &
    branches+=($!)
}
case $scope in
    all)
        start_branch source_checks_branch
        start_branch bench_branch
        start_branch slice_branch
        start_branch top_branch
        start_branch power_branch
        start_branch own_checks_branch
        start_branch eco_slice_branch
        start_branch eco2_slice_branch
        start_branch eco_top_branch
        start_branch eco2_top_branch
        ;;
    design)
        start_branch source_checks_branch
        start_branch slice_branch
        start_branch top_branch
        start_branch power_branch
        start_branch own_checks_branch
        ;;
    eco)
        prior slice-build slice-final slice-final-views
        raise slice-signoff
        prior top-build top-final
        raise top-signoff
        build_step eco-bench $make_command --no-print-directory eco-bench THREADS="$threads"
        raise eco-bench
        start_branch eco_slice_branch
        start_branch eco_top_branch
        ;;
    eco2)
        prior slice-build slice-final slice-final-views
        prior top-build top-final
        prior eco-slice-build slice-eco
        prior eco-top-build top-eco-layout
        build_step eco2-bench $make_command --no-print-directory eco2-bench THREADS="$threads"
        raise eco2-bench
        start_branch eco2_slice_branch
        start_branch eco2_top_branch
        ;;
esac
wait "${branches[@]}"

# Collect the hand-off package, with the ECO's levels where they are built
build_step handoff $make_command --no-print-directory handoff

steps=$(wc -l < "$stepcount")
failed=$(xargs < "$failures")
if [ -z "$failed" ]; then
    note "make signoff ($scope)" pass "$steps steps, every sign-off verdict PASS or OPEN, every own check passed or pending"
    exit 0
fi
note "make signoff ($scope)" FAIL "$(wc -l < "$failures") of $steps steps failed: $failed"
exit 1
