#!/usr/bin/env bash
# Self-test of the model-error summary: a good case passes with its figures,
# and each spoilt case stops it with its reason.
set -u -o pipefail
cd "$(dirname "$0")/.."
dir=build/model_error_selftest
rm -rf "$dir"
mkdir -p "$dir"
cases=tests/cases/model_error_cases.py
status=0

# The good case and its figures
python3 $cases $dir/good || exit 1
if ! python3 scripts/model_error.py $dir/good $dir/good/views > $dir/good.log 2>&1; then
    cat $dir/good.log
    echo "FAIL: model-error refused the good case"
    exit 1
fi
for line in \
    'SS setup scalar: 2 pins, error (view - flat) from +30.0 to +30.0 ps' \
    'FF hold grid  : 2 pins, error (view - flat) from +1.0 to +1.0 ps' \
    'TT largest slew into slice pins: data 150.0 ps at s0/rst_n (1328 pins, limit 320); scan 120.0 ps at s1/scan_en (88 pins, limit 320); clock 20.0 ps at s0/clk (8 pins, limit 80)'; do
    if ! grep -qF -- "$line" $dir/good.log; then
        echo "FAIL: the good case's summary lacks: $line"
        cat $dir/good.log
        status=1
    fi
done

# Each spoilt case must stop it with its reason
for pair in \
    "slew:TT data 400.0 ps at s0/rst_n beyond the views' 320 ps" \
    "clock:FF clock 90.0 ps at s0/clk beyond the views' 80 ps" \
    "limit:does not limit the clock pin and every other input" \
    "group:slews_TT.txt lacks a group of pins" \
    "flat:flat at SS did not time s1/lane0_valid"; do
    fault=${pair%%:*}
    reason=${pair#*:}
    python3 $cases $dir/$fault $fault || exit 1
    if python3 scripts/model_error.py $dir/$fault $dir/$fault/views > $dir/$fault.log 2>&1; then
        echo "FAIL: model-error took the case with fault '$fault'"
        status=1
    elif ! grep -qF "$reason" $dir/$fault.log; then
        echo "FAIL: model-error refused fault '$fault', but not with: $reason"
        cat $dir/$fault.log
        status=1
    else
        echo "refused '$fault': $(tail -n 1 $dir/$fault.log)"
    fi
done
if (( status == 0 )); then
    echo "PASS: model-error takes the good case and refuses each spoilt one"
fi
exit $status
