#!/usr/bin/env bash
# Early power check against a routed figure far above it

# Gives scripts/early_power.py a routed power of 2 W for the slice and for the
# block, several times any estimate. Passes only if the check fails on the
# ratio. EARLY_WORK and the inputs come from the environment, as for make
# early-power, so a current bench build is reused.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/early_power_routed_high
log=$(mktemp)
trap 'rm -f "$log"' EXIT

echo "Running early_power.py against $cases/report.json"
cd "$root" && SIGNOFF_SLICE_RUN=$cases SIGNOFF_TOP_RUN=$cases python3 scripts/early_power.py > "$log" 2>&1
status=$?
tail -25 "$log"
if [ "$status" -ne 0 ] && grep -q '^FAIL early-power: slice u_slice0 routed power is .* times the estimate' "$log"; then
  echo "PASS the check failed on the routed figure (exit $status)"
  exit 0
fi
echo "FAIL the check did not catch the routed figure (exit $status)"
exit 1
