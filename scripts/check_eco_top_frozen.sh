#!/usr/bin/env bash
# ECO top against the frozen top
set -uo pipefail

frozen=${1:?usage: check_eco_top_frozen.sh FROZEN.odb ECO.odb}
eco=${2:?usage: check_eco_top_frozen.sh FROZEN.odb ECO.odb}

# Refuse a missing database
for db in "$frozen" "$eco"; do
    [ -f "$db" ] || { echo "FAIL: no $db"; exit 1; }
done

# Compare byte for byte
echo "eco-top-frozen: comparing $eco with $frozen"
if cmp -s "$frozen" "$eco"; then
    echo "PASS: $eco is $frozen byte for byte: no cell added, removed, resized or moved, and no net rerouted"
    exit 0
fi
echo "FAIL: $eco differs from $frozen ($(cmp "$frozen" "$eco" 2>&1 | head -n 1))"
exit 1
