#!/usr/bin/env bash
# Self-test of the slice view merge: a good grid merges to the tables that
# its models give, and each spoilt grid stops the merge with its reason.
set -u -o pipefail
cd "$(dirname "$0")/.."
dir=build/merge_views_selftest
rm -rf "$dir"
mkdir -p "$dir"
merge=flow/tmr_slice/merge_views.py
cases=tests/cases/merge_views_cases.py
status=0

# The good grid and its tables
python3 $cases $dir/good || exit 1
if ! python3 $merge --corner SS --clk-slews "0 20" --data-slews "0 40" \
        --grid $dir/good --out $dir/good.lib > $dir/good.log 2>&1; then
    cat $dir/good.log
    echo "FAIL: the merge refused the good grid"
    exit 1
fi
for line in \
    'variable_1 : constrained_pin_transition;' \
    'values("-20.00000, -25.00000", \' \
    '"0.00000, -5.00000");' \
    'values("300.00000, 320.00000");' \
    'values("500.00000, 510.00000", \' \
    '"520.00000, 530.00000");' \
    'cell_rise(tmr_delay) {' \
    'rise_constraint(tmr_constraint) {' \
    'cell_rise(tmr_clock_tree) {'; do
    if ! grep -qF -- "$line" $dir/good.lib; then
        echo "FAIL: the merged model of the good grid lacks: $line"
        status=1
    fi
done
# The clock pin is limited at the last clock slew, the data input at the
# last data slew, and the output not at all
limits=$(awk '/pin\("/ { pin = $0 } /max_transition/ { print pin, $0 }' $dir/good.lib | tr -s ' ')
expected=$' pin("clk") { max_transition : 20.00000;\n pin("rst_n") { max_transition : 40.00000;'
if [[ $limits != "$expected" ]]; then
    echo "FAIL: the merged model's max_transition lines are not the grid's edges:"
    echo "$limits"
    status=1
fi
if grep -q '(scalar)' $dir/good.lib; then
    echo "FAIL: the merged model of the good grid keeps a scalar"
    status=1
fi

# Each spoilt grid must stop the merge with its reason
for pair in \
    "missing:cannot read" \
    "frame:line differs from the zero-slew model" \
    "values:no values line" \
    "edge:changes with the data slew" \
    "checks:rst_n: no measured setup_rising rise_constraint at clock slew 20 and data slew 40" \
    "limit:the zero-slew model already has a max_transition"; do
    fault=${pair%%:*}
    reason=${pair#*:}
    python3 $cases $dir/$fault $fault || exit 1
    if python3 $merge --corner SS --clk-slews "0 20" --data-slews "0 40" \
            --grid $dir/$fault --out $dir/$fault.lib > $dir/$fault.log 2>&1; then
        echo "FAIL: the merge took the grid with fault '$fault'"
        status=1
    elif ! grep -qF "$reason" $dir/$fault.log; then
        echo "FAIL: the merge refused fault '$fault', but not with: $reason"
        cat $dir/$fault.log
        status=1
    else
        echo "refused '$fault': $(cat $dir/$fault.log)"
    fi
done
if (( status == 0 )); then
    echo "PASS: merge-views takes the good grid and refuses each spoilt one"
fi
exit $status
