#!/usr/bin/env bash
# Target check on two swapped slice pins

# Copies the slice database with cluster_req0_valid and noc_wr_ack, the
# first and last groups of the north edge, trading places. Both stay on the
# north edge, so only the pin order is wrong. Passes only if
# scripts/check_targets.tcl fails on the north pin order. The other inputs
# come from the environment, as for make targets.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
database=$(realpath -m "${1:-$root/build/ccu_slice/6_final.odb}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [ ! -f "$database" ]; then
  echo "FAIL no slice database $database"
  exit 1
fi

# Swap the two pins
echo "Swapping cluster_req0_valid and noc_wr_ack in a copy of $database"
cat > "$work/swap.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
foreach name {cluster_req0_valid noc_wr_ack} {
  set box [[lindex [[\$block findBTerm \$name] getBPins] 0] getBBox]
  dict set centre \$name [expr {double([\$box xMin] + [\$box xMax]) / 2000}]
  dict set height \$name [expr {double([\$box yMin] + [\$box yMax]) / 2000}]
}
foreach {name other} {cluster_req0_valid noc_wr_ack noc_wr_ack cluster_req0_valid} {
  place_pin -pin_name \$name -layer M5 -location [list [dict get \$centre \$other] [dict get \$height \$other]] \
    -pin_size {0.024 0.48} -force_to_die_boundary
}
write_db $work/swapped.odb
TCL
if ! openroad -exit -no_init -no_splash "$work/swap.tcl" > "$work/swap.log" 2>&1; then
  tail -5 "$work/swap.log"
  echo "FAIL could not make the swapped-pin database"
  exit 1
fi

# Run the check, which must fail on the north pin order
echo "Checking the swapped-pin database"
cd "$root" && SLICE_DB=$work/swapped.odb TARGETS_WORK=$work/targets \
  openroad -exit -no_init -no_splash -threads 2 scripts/check_targets.tcl > "$work/check.log" 2>&1
status=$?
grep -E '^(ok|MISS|PASS|FAIL) ' "$work/check.log"
if [ "$status" -ne 0 ] && grep -q '^MISS slice north pin order: .*cluster_req0_valid' "$work/check.log"; then
  echo "PASS the check failed on the swapped pins (exit $status)"
  exit 0
fi
echo "FAIL the check did not catch the swapped pins (exit $status)"
exit 1
