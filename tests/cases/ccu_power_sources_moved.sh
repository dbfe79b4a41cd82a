#!/usr/bin/env bash
# Bump sources check on a moved feed point

# Copies signoff/ccu.toml with the first VDD feed point moved by 1 um, and
# passes only if the bumps stage of flow/ccu fails on the difference.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
floorplan=${1:-$root/build/ccu/2_floorplan.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [ ! -f "$floorplan" ]; then
  echo "FAIL no floorplan database $floorplan"
  exit 1
fi

# Move one feed point in a copy of the configuration
echo "Moving the first VDD feed point in a copy of signoff/ccu.toml"
sed -E '0,/^sources\.VDD = \[\["M9", [0-9.]+/s//sources.VDD = [["M9", 1.000/' \
  "$root/signoff/ccu.toml" > "$work/ccu.toml"
if cmp -s "$root/signoff/ccu.toml" "$work/ccu.toml"; then
  echo "FAIL could not move a feed point"
  exit 1
fi
ln -s "$floorplan" "$work/2_floorplan.odb"

# Run the stage, which must fail on the sources
echo "Running the bumps stage against the copy"
cd "$root" && POWER_CONFIG=$work/ccu.toml PROJECT=$root FLOW_DIR=$root/flow/ccu BUILD_DIR=$work \
  PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 THREADS=1 SLICE_LEF=unused \
  openroad -exit -no_init -no_splash "$root/flow/ccu/bumps.tcl" > "$work/bumps.log" 2>&1
status=$?
grep -E 'sources|Error' "$work/bumps.log" | cut -c1-160
if [ "$status" -ne 0 ] && grep -q 'differ from' "$work/bumps.log" && [ ! -f "$work/bumps.csv" ]; then
  echo "PASS the stage failed on the moved feed point (exit $status)"
  exit 0
fi
echo "FAIL the stage did not catch the moved feed point (exit $status)"
exit 1
