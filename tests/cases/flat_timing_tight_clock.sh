#!/usr/bin/env bash
# Flat timing check on a clock that no path meets

# Runs functional setup at SS with tests/cases/flat_timing_tight_clock.sdc
# read after the mode's SDC. Passes only if scripts/flat_timing.tcl fails on
# negative setup slack and prints the worst paths.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
slice_run=${1:-build/signoff/ccu_slice}
top_run=${2:-build/signoff/ccu}
log=$(mktemp)
trap 'rm -f "$log"' EXIT

echo "Running flat_timing.tcl on $slice_run and $top_run, func at SS, with 900 ps of setup uncertainty"
cd "$root" && SLICE_RUN=$slice_run TOP_RUN=$top_run FLAT_CORNERS=SS FLAT_MODES=func \
  FLAT_EXTRA_SDC=$root/tests/cases/flat_timing_tight_clock.sdc sta -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
status=$?
grep -E '^(ok|MISS|figure|PASS|FAIL) ' "$log"
if [ "$status" -ne 0 ] && grep -q '^MISS func SS setup: worst slack -' "$log" && grep -q '^Startpoint: ' "$log"; then
  echo "PASS the check failed on setup and printed the worst paths (exit $status)"
  exit 0
fi
echo "FAIL the check did not catch the setup misses (exit $status)"
exit 1
