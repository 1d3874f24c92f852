#!/bin/bash
# Mutant survivor checks
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/survivors
mkdir -p "$out"

# Name, unit, survivor's mutant, bad input's mutant and share options
table="drain_enable arbiter_shared drain_open drain_empty --reset-state --lemmas=formal/survivors/drain_enable_lemmas.py
sweep_pointer clear_sweep pointer_open pointer_shut --lemmas=formal/survivors/sweep_pointer_lemmas.py --speculate=sweep.pointer,sweep.visit_bucket,sweep.visit_armed,sweep.visit_deadline
sweep_busy arbiter_sweep busy_issued_low busy_issued_high -"
every="drain_enable sweep_pointer sweep_busy urgent_scan"
names=${*:-$every}

failed=0
summary=()
started=$SECONDS

note() {
  echo "survivors: $(date +%H:%M:%S) $*"
}

for name in $names; do
  begun=$SECONDS

  # Measure the urgent-scan survivor on the bench
  if [ "$name" = urgent_scan ]; then
    note "$name: bench measurement"
    if formal/survivors/urgent_bench.sh; then
      summary+=("$name: bank flood within its bound, no expiry lost, bad input breaks the bound ($((SECONDS - begun)) s)")
    else
      summary+=("$name: FAIL ($((SECONDS - begun)) s)")
      failed=$((failed + 1))
    fi
    continue
  fi

  row=$(grep "^$name " <<< "$table") || { echo "FAIL: no survivor $name"; exit 1; }
  read -r _ unit mutant bad options <<< "$row"
  if [ "$options" = - ]; then options=; fi

  # Start the bad input from zero, without lemmas, since its output must differ
  bad_options=--zero-start

  # Build both miters
  note "$name: building the miters of $unit with $mutant and $bad"
  rm -rf "${out:?}/$name"
  if ! formal/survivors/build_miter.sh "$unit" "$mutant" "$out/$name/equivalent.json" $options ||
     ! formal/survivors/build_miter.sh "$unit" "$bad" "$out/$name/bad.json" $bad_options; then
    note "$name: FAIL, a miter did not build"
    summary+=("$name: FAIL, a miter did not build")
    failed=$((failed + 1))
    continue
  fi

  # Run the proof, then the bad input
  verdict=()
  for task in equivalent bad; do
    note "$name: running $task"
    task_start=$SECONDS
    nice -n 19 sby -f -d "$out/$name/run_$task" "formal/survivors/$name.sby" "$task" > "$out/$name/$task.log" 2>&1
    status=$(cut -d' ' -f1 "$out/$name/run_$task/status" 2>/dev/null)
    status=${status:-ERROR}
    result=$(grep -o 'Property proved.*\|successful proof by k-induction\|failed assertion .*\|Assert failed in .*' "$out/$name/$task.log" | tail -n 1)
    took=$((SECONDS - task_start))
    note "$name: $task $status, ${result:-no result} ($took s)"
    if [ "$task" = equivalent ]; then
      if [ "$status" = PASS ]; then
        verdict+=("proven equivalent ($took s)")
      else
        note "$name: FAIL, the survivor is not proven equivalent"
        verdict+=("FAIL, proof $status ($took s)")
        failed=$((failed + 1))
      fi
    else
      step=$(grep -o 'failed assertion [^ ]* at [^ ]* step [0-9]*' "$out/$name/$task.log" | grep -o '[0-9]*$' | tail -n 1)
      if [ "$status" = FAIL ] && grep -q 'trace: Warning: Assertion .* failed' "$out/$name/$task.log"; then
        verdict+=("bad input fails at step ${step:-?} ($took s)")
      else
        note "$name: FAIL, the bad input gave no counterexample that replays"
        verdict+=("FAIL, bad input $status ($took s)")
        failed=$((failed + 1))
      fi
    fi
  done
  summary+=("$name: ${verdict[0]}, ${verdict[1]}")
done

# Summary
echo "survivors: summary after $((SECONDS - started)) s"
for line in "${summary[@]}"; do
  echo "  $line"
done
if [ $failed -ne 0 ]; then
  echo "FAIL: $failed of the survivor checks failed"
  exit 1
fi
if [ "$names" = "$every" ]; then
  echo "PASS: survivors 1 to 3 proven equivalent from reset, survivor 4 within the bank flood's bound, every bad input caught"
else
  echo "PASS: $names"
fi
