#!/usr/bin/env bash
# Floorplan check on a moved pin

# Copies the placed slice with cluster_req0_valid moved to the south edge, and
# passes only if scripts/check_floorplan.tcl fails on the pin sides.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
placed=${1:-$root/build/ccu_slice/3_place.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [ ! -f "$placed" ]; then
  echo "FAIL no placed database $placed"
  exit 1
fi

# Move one north pin to the south edge
echo "Moving cluster_req0_valid in a copy of $placed"
cat > "$work/move.tcl" <<TCL
read_db $placed
set box [[lindex [[[ord::get_db_block] findBTerm cluster_req0_valid] getBPins] 0] getBBox]
set x [expr {double([\$box xMin] + [\$box xMax]) / 2000}]
place_pin -pin_name cluster_req0_valid -layer M5 -location [list \$x 0.24] -pin_size {0.024 0.48} \
  -force_to_die_boundary
write_db $work/moved.odb
TCL
if ! openroad -exit -no_init -no_splash "$work/move.tcl" > "$work/move.log" 2>&1; then
  tail -5 "$work/move.log"
  echo "FAIL could not make the moved-pin database"
  exit 1
fi

# Run the check, which must fail on pin sides
echo "Checking the moved-pin database"
CHECK_DB=$work/moved.odb FLOW_DIR=$root/flow/ccu_slice \
  openroad -exit -no_init -no_splash "$root/scripts/check_floorplan.tcl" > "$work/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/check.log"
if [ "$status" -eq 1 ] && grep -q '^FAIL pin sides .*cluster_req0_valid' "$work/check.log"; then
  echo "PASS the check failed on the moved pin (exit $status)"
  exit 0
fi
echo "FAIL the check did not catch the moved pin (exit $status)"
exit 1
