#!/usr/bin/env bash
# Full sign-off, in one of two scopes:
#   design  both frozen levels from a clean checkout: the slice's and the
#           top's builds and sign-off runs with the release bars, flat
#           timing, the own checks and the hand-off package
#   eco     the late change: its bench, the ECO slice and ECO top, their
#           sign-off runs, the ECO top's frozen comparison, flat timing of
#           the ECO and the hand-off package with the ECO's levels. It
#           builds the frozen levels first where build/ lacks them.
set -uo pipefail
cd "$(dirname "$0")/.."

scope=${1:-design}
case $scope in
    design) tag="" ;;
    eco) tag="_eco" ;;
    *) echo "signoff_all: unknown scope '$scope' (design or eco)"; exit 2 ;;
esac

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
rm -f "$failures" "$stepcount"
touch "$failures" "$stepcount"
fail() {
    echo "$1" >> "$failures"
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
    while [ ! -f "$flags/$1" ]; do sleep 20; done
}

if [ "$scope" = design ]; then
    # The gated-against-free miters read only the sources, so they run
    # beside the slice's build, ahead of its detailed route
    (
        check_list "${source_checks[@]}"
    ) &
    source_branch=$!

    # Build the slice's final database, GDS and views
    build_step slice-build $make_command --no-print-directory slice-final slice-final-views \
        THREADS="$threads" ROUTE_THREADS="$route_threads"

    # Three branches side by side, each step waiting only for what it reads:
    # - the top's build, which takes the top's own thread count (six at
    #   eight or more) but ROUTE_THREADS in its detailed route, and its
    #   sign-off, which reads the slice's report, then flat timing of both
    #   levels;
    # - the slice's sign-off;
    # - the idle-power check, the longest own check, once the top is built.
    # The other own checks run here once the top is built.
    (
        build_step top-build $make_command --no-print-directory top-final THREADS="$threads" \
            ROUTE_THREADS="$route_threads"
        raise top-build
        await slice-signoff
        signoff_step top-signoff signoff run signoff/wabash_tmr.toml --release \
            --out build/signoff/wabash_tmr -j "$threads"
        raise top-signoff
        flat build/flat tmr_slice wabash_tmr flat-timing flat_timing
    ) &
    top_branch=$!
    (
        signoff_step slice-signoff signoff run signoff/tmr_slice.toml --release \
            --out build/signoff/tmr_slice -j "$threads"
        raise slice-signoff
    ) &
    slice_branch=$!
    (
        await top-build
        check_list check-idle-power:idle_power
    ) &
    power_branch=$!

    await top-build
    check_step check-databases "" $make_command --no-print-directory check-databases
    check_list "${checks[@]}"
    wait $source_branch $top_branch $slice_branch $power_branch
else
    # The late change's bench reads only the sources; the ECO slice waits
    # for it, so that a wrong change stops before its layout
    build_step eco-bench $make_command --no-print-directory eco-bench THREADS="$threads"
    build_step eco-slice-build $make_command --no-print-directory slice-eco THREADS="$threads"
    (
        signoff_step eco-slice-signoff signoff run signoff/tmr_slice_eco.toml --release \
            --out build/signoff/tmr_slice_eco -j "$threads"
        raise eco-slice-signoff
    ) &
    slice_branch=$!

    # The ECO top, built from the frozen top and the ECO slice's views. Its
    # sign-off runs without the release bars, since its frozen check is an
    # open tool item in signoff/pending.
    build_step eco-top-build $make_command --no-print-directory top-eco-layout THREADS="$threads"
    check_list check-eco-top-frozen:
    await eco-slice-signoff
    signoff_step eco-top-signoff signoff run signoff/wabash_tmr_eco.toml \
        --out build/signoff/wabash_tmr_eco -j "$threads"
    flat build/flat_eco tmr_slice_eco wabash_tmr_eco flat-timing-eco flat_timing_eco
    wait $slice_branch
fi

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
