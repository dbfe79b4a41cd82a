#!/usr/bin/env bash
# Early power check against an SRAM Liberty without clock power

# Points scripts/early_power.py at a fakeram_256x64 Liberty whose clock pin
# has no internal power table. Passes only if the check stops on that table
# before it builds anything.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/early_power_liberty_no_clock_power
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "Running early_power.py with the SRAM Liberty of $cases"
cd "$root" && EARLY_SRAM_LIBS=$cases EARLY_WORK=$work python3 scripts/early_power.py > "$work/log" 2>&1
status=$?
tail -5 "$work/log"
if [ "$status" -ne 0 ] && grep -q '^FAIL early-power: fakeram_256x64.lib: clock pin clk of fakeram_256x64 has no rise_power table' "$work/log"; then
  echo "PASS the check failed on the missing clock power (exit $status)"
  exit 0
fi
echo "FAIL the check did not catch the missing clock power (exit $status)"
exit 1
