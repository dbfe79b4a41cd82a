#!/usr/bin/env bash
# IR margin check on a slice over its share

# The top's VDD_ARR drop is at its 2.1 % share and the slice's VDD at 0.45 %,
# over its 0.3 %, so VDD_ARR comes to 2.55 % at peak and 3.19 % at 1.25
# times. Passes only if scripts/ir_margin.py fails on that rail.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/ir_margin_over

echo "Running ir_margin.py on $cases"
output=$(cd "$root" && SLICE_RUN=$cases/slice TOP_RUN=$cases/top python3 scripts/ir_margin.py 2>&1)
status=$?
echo "$output"
if [ "$status" -ne 0 ] && echo "$output" | grep -q '^FAIL ir-margin: VDD_ARR 3.19 %'; then
  echo "PASS the check failed on VDD_ARR (exit $status)"
  exit 0
fi
echo "FAIL the check did not catch the VDD_ARR drop (exit $status)"
exit 1
