#!/bin/bash
# Miter of a unit against its mutant
set -euo pipefail
cd "$(dirname "$0")/../.."

unit=$1
mutant=$2
out=$3
shift 3
work=$(dirname "$out")/$(basename "$out" .json)
mkdir -p "$work"

# Pick the unit's sources
case $unit in
  arbiter_sweep)
    files="rtl/tmr_bank_arbiter.v rtl/tmr_sweep.v rtl/tmr_forward_match.v rtl/tmr_row_forward.v
           rtl/tmr_deadline_order.v rtl/tmr_earliest4.v" ;;
  arbiter_shared)
    files="rtl/tmr_bank_arbiter.v rtl/tmr_update_pipe.v rtl/tmr_forward_match.v rtl/tmr_row_forward.v" ;;
  clear_sweep)
    files="rtl/tmr_bank_arbiter.v rtl/tmr_sweep.v rtl/tmr_forward_match.v rtl/tmr_row_forward.v
           rtl/tmr_deadline_order.v rtl/tmr_earliest4.v" ;;
  *)
    echo "FAIL: unknown unit $unit"
    exit 1 ;;
esac
files="$files rtl/tmr_clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v formal/survivors/$unit.sv"
files=$(echo $files)
top=survivor_$unit

# Write the mutated file
mutated=$(formal/survivors/mutate.sh "$mutant" "$work/rtl")
mutated_files=${files/rtl\/$(basename "$mutated")/$mutated}

# Flatten a copy. The gate model's latch becomes the enable of the
# registers behind it, and the clock's own value in that enable is a
# don't-care, since the latch is closed while the clock is high. Enables
# and resets are then unmapped into logic, so that a register which holds
# reads back the start value that share_init.py gives its readers.
flatten() {
  nice -n 19 yosys -q -l "$work/$1.log" -p "
    read_slang --top $2 -j 1 --ignore-assertions $3
    proc
    flatten
    opt_clean
    opt_dff -nodffe -nosdff
    opt_expr
    opt_clean
    formalff -declockgate
    opt_expr -mux_undef
    techmap t:\$shiftx
    setundef -zero
    dffunmap
    opt_clean
    rename $2 $1
    write_rtlil $work/$1.il"
  if grep -q '\$dlatch' "$work/$1.il"; then
    echo "FAIL: a clock gate's latch is left in the $1 copy of $unit"
    exit 1
  fi
}

if [ "$unit" = arbiter_shared ]; then
  # Rename the mutated arbiter, so that both copies sit in one design
  sed -i 's/^module tmr_bank_arbiter (/module tmr_bank_arbiter_mutant (/' "$mutated"
  flatten survivor_miter survivor_miter "$files $mutated"
  nice -n 19 yosys -q -l "$work/miter.log" -p "
    read_rtlil $work/survivor_miter.il
    hierarchy -top survivor_miter
    write_json $work/miter.json"
else
  flatten gold $top "$files"
  flatten gate $top "$mutated_files"

  # Join the copies
  nice -n 19 yosys -q -l "$work/miter.log" -p "
    read_rtlil $work/gold.il
    read_rtlil $work/gate.il
    miter -equiv -flatten -make_outputs gold gate survivor_miter
    hierarchy -top survivor_miter
    opt_clean
    write_json $work/miter.json"
fi

# Give both copies one start state
python3 formal/survivors/share_init.py "$@" "$work/miter.json" "$out"
