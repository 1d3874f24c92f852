#!/bin/bash
# Urgent-scan survivor on the bench
set -uo pipefail
export LC_ALL=C
cd "$(dirname "$0")/../.."

out=build/survivors/urgent_bench
bound=1300
builds="rtl urgent_open urgent_open_events"
mkdir -p "$out"

note() {
  echo "urgent-bench: $(date +%H:%M:%S) $*"
}

# Add the flood_rearms run to a copy of the bench, leaving tb/ unchanged
bench_dir=$out/tb
rm -rf "$bench_dir"
mkdir -p "$bench_dir"
cp tb/wabash_tmr_tb.sv "$bench_dir/"
if ! patch --fuzz=0 -s "$bench_dir/wabash_tmr_tb.sv" < formal/survivors/flood_rearms.patch; then
  note "FAIL: the flood_rearms patch does not apply to tb/wabash_tmr_tb.sv"
  exit 1
fi

# Write each build's sources
for build in $builds; do
  source_dir=$out/$build/src
  rm -rf "$source_dir"
  mkdir -p "$source_dir"
  cp rtl/*.v "$source_dir/"
  if [ "$build" != rtl ]; then
    formal/survivors/mutate.sh "$build" "$source_dir" > /dev/null || exit 1
  fi
done

# Build one bench, keeping it while its sources stand. The C++ is compiled
# without optimization, since one default build took over 9 minutes here
# and the runs are short.
build_bench() {
  local build=$1
  local sources="$out/$build/src/*.v tb/models/*.v tb/tmr_ref_model.sv $bench_dir/wabash_tmr_tb.sv"
  local stamp
  stamp=$(cat $sources | sha256sum)
  if [ -x "$out/$build/obj/Vwabash_tmr_tb" ] && [ "$stamp" = "$(cat "$out/$build/stamp" 2>/dev/null)" ]; then
    note "$build bench unchanged, kept"
    return 0
  fi
  note "building the $build bench"
  rm -rf "$out/$build/obj" "$out/$build/stamp"
  if ! nice -n 19 verilator --binary --timing -Wno-fatal -j 1 -CFLAGS -O0 --top-module wabash_tmr_tb \
      -Mdir "$out/$build/obj" $sources > "$out/$build/build.log" 2>&1; then
    tail -n 20 "$out/$build/build.log"
    note "FAIL: the $build bench does not build"
    return 1
  fi
  echo "$stamp" > "$out/$build/stamp"
  note "$build bench built"
}

run_bench() {
  note "running +test=flood_rearms on the $1 bench"
  nice -n 19 "$out/$1/obj/Vwabash_tmr_tb" +test=flood_rearms > "$out/$1/flood.log" 2>&1
  note "$1: $(grep -o '^BENCH \(PASS\|FAIL\).*' "$out/$1/flood.log" | tail -n 1)"
}

# Build and run, two processes at a time
build_bench rtl & first=$!
build_bench urgent_open & second=$!
wait $first || exit 1
wait $second || exit 1
run_bench rtl &
build_bench urgent_open_events || exit 1
wait
run_bench urgent_open &
run_bench urgent_open_events &
wait

passes() {
  grep -q '^BENCH PASS' "$out/$1/flood.log"
}

figure() {
  grep -o "^FIGURE $2 [0-9]*" "$out/$1/flood.log" | awk '{print $3}' | tail -n 1
}

# Pair each word of the survivor's build with the same word of the RTL's
delays() {
  grep '^DELAY' "$out/$1/flood.log" | awk '{print $3 "/" $5, $7}' | sort
}

failed=0

# Hold the RTL to the flood bound
flood_rtl=$(figure rtl bank_flood_expiry_delay_cycles)
if ! passes rtl || [ -z "$flood_rtl" ] || [ "$flood_rtl" -gt $bound ]; then
  note "FAIL: the RTL's bench fails or its bank flood exceeds $bound cycles (${flood_rtl:-none})"
  failed=$((failed + 1))
fi

# Measure the survivor's moves. The specification bounds the flood only
# with the scheduler ready, so the moves beside a backed-up expiry path are
# reported and held to no bound, only to losing no expiry.
flood_survivor=$(figure urgent_open bank_flood_expiry_delay_cycles)
words=$(join <(delays rtl) <(delays urgent_open) | wc -l)
read -r moved later earlier <<< "$(join <(delays rtl) <(delays urgent_open) |
  awk '{d = $3 - $2; if (d != 0) n++; if (d > l) l = d; if (d < e) e = d} END {print n + 0, l + 0, -e}')"
read -r rise fall <<< "$(join <(delays rtl | sed 's|/| |' | awk '{if ($3 > m[$1]) m[$1] = $3} END {for (t in m) print t, m[t]}' | sort) \
  <(delays urgent_open | sed 's|/| |' | awk '{if ($3 > m[$1]) m[$1] = $3} END {for (t in m) print t, m[t]}' | sort) |
  awk '{d = $3 - $2; if (d > r) r = d; if (d < f) f = d} END {print r + 0, -f}')"
note "bank flood, scheduler ready: RTL ${flood_rtl:-none}, survivor ${flood_survivor:-none} cycles from the deadline to the word, bound $bound"
note "flood beside waiting rearms: $moved of $words words moved, at most $later cycles later and $earlier earlier"
note "flood beside waiting rearms: a trial's last word at most $rise cycles later and $fall earlier"
if ! passes urgent_open || [ -z "$flood_survivor" ] || [ "$flood_survivor" -gt $bound ]; then
  note "FAIL: the survivor's bench fails or its bank flood exceeds $bound cycles"
  failed=$((failed + 1))
elif [ "$words" -eq 0 ] || [ "$moved" -eq 0 ]; then
  note "FAIL: no word moved, so the trials did not reach the urgent-scan rule"
  failed=$((failed + 1))
else
  note "survivor: within the bound with the scheduler ready, and no expiry lost beside waiting rearms"
fi

# Expect the bad input to break the bound
flood_bad=$(figure urgent_open_events bank_flood_expiry_delay_cycles)
if passes urgent_open_events && [ -n "$flood_bad" ] && [ "$flood_bad" -le $bound ]; then
  note "FAIL: the bad input passes, bank flood $flood_bad cycles"
  failed=$((failed + 1))
else
  reason=$(grep -B 1 '^BENCH FAIL' "$out/urgent_open_events/flood.log" | head -n 1)
  note "bad input caught: ${reason:-bank flood ${flood_bad:-none} cycles}"
fi

if [ $failed -ne 0 ]; then
  echo "FAIL: $failed urgent-scan checks failed"
  exit 1
fi
echo "PASS: the urgent-scan survivor keeps the bank flood's bound and loses no expiry, and the bad input breaks the bound"
