#!/bin/bash
# Hand mutants of the survivors
set -euo pipefail
cd "$(dirname "$0")/../.."

mutant=$1
out=$2
mkdir -p "$out"

# Pick the file and the one-line edit
case $mutant in
  drain_open)
    file=rtl/tmr_bank_arbiter.v
    edit='s/wire drain_now = !clear_active && /wire drain_now = (!clear_active || (b == 2)) \&\& /' ;;
  drain_empty)
    file=rtl/tmr_bank_arbiter.v
    edit='s/wire drain_now = !clear_active && (occupancy != 2'"'"'d0) && /wire drain_now = (!clear_active || (b == 2)) \&\& ((occupancy != 2'"'"'d0) || (b == 2)) \&\& /' ;;
  pointer_open)
    file=rtl/tmr_sweep.v
    edit='s/end else if (!clear_active && !sweep_hold) begin/end else if (1'"'"'b1 \&\& !sweep_hold) begin/' ;;
  pointer_shut)
    file=rtl/tmr_sweep.v
    edit='s/end else if (!clear_active && !sweep_hold) begin/end else if (1'"'"'b0 \&\& !sweep_hold) begin/' ;;
  busy_issued_low)
    file=rtl/tmr_sweep.v
    edit='s/^\( *\)| rearm_issued;/\1| 1'"'"'b0;/' ;;
  busy_issued_high)
    file=rtl/tmr_sweep.v
    edit='s/^\( *\)| rearm_issued;/\1| 1'"'"'b1;/' ;;
  urgent_open)
    file=rtl/tmr_bank_arbiter.v
    edit='s/wire rearm_bank_ok = ~full_next\[rearm_bank\] && !(scan_urgent && (scan_bank == rearm_bank));/wire rearm_bank_ok = ~full_next[rearm_bank] \&\& 1'"'"'b1;/' ;;
  urgent_open_events)
    file=rtl/tmr_bank_arbiter.v
    edit='s/assign slot_bank_ok\[j\] = ~full_next\[slot_key\[10\*j +: 2\]\] && !(scan_urgent && (scan_bank == slot_key\[10\*j +: 2\]));/assign slot_bank_ok[j] = ~full_next[slot_key[10*j +: 2]] \&\& 1'"'"'b1;/' ;;
  *)
    echo "FAIL: unknown mutant $mutant" >&2
    exit 1 ;;
esac

# Apply it and count the changed lines
target=$out/$(basename "$file")
sed "$edit" "$file" > "$target"
changed=$(diff "$file" "$target" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "FAIL: mutant $mutant changed $changed lines of $file, not one" >&2
  exit 1
fi
echo "$target"
