#!/usr/bin/env bash
# Edge band check on a moved port buffer

# Copies a top database with one cluster port buffer moved to a spine row on
# VDD, and passes only if scripts/check_edge_cells.tcl fails on that cell.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$root/build/ccu/6_final.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [ ! -f "$database" ]; then
  echo "FAIL no top database $database"
  exit 1
fi

# Move one port buffer into the spine and onto VDD
echo "Moving arr_edge_port_cluster0_req0_valid in a copy of $database"
cat > "$work/move.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
set inst [\$block findInst arr_edge_port_cluster0_req0_valid]
set row ""
foreach candidate [\$block getRows] {
  set box [\$candidate getBBox]
  if {[\$box yMin] > [[\$block getDieArea] yMax] / 3 && [\$box yMax] < 2 * [[\$block getDieArea] yMax] / 3} {
    set row \$candidate
    break
  }
}
\$inst setDoNotTouch 0
\$inst setLocation [[\$row getBBox] xMin] [[\$row getBBox] yMin]
[\$inst findITerm VDD] disconnect
[\$inst findITerm VDD] connect [\$block findNet VDD]
write_db $work/moved.odb
TCL
if ! openroad -exit -no_init -no_splash "$work/move.tcl" > "$work/move.log" 2>&1; then
  tail -5 "$work/move.log"
  echo "FAIL could not make the moved-cell database"
  exit 1
fi

# Run the check, which must fail on that cell
echo "Checking the moved-cell database"
CHECK_DB=$work/moved.odb CHECK_REPORT=$work/report.txt \
  openroad -exit -no_init -no_splash "$root/scripts/check_edge_cells.tcl" > "$work/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/check.log"
if [ "$status" -eq 1 ] && grep -q '^arr_edge_port_cluster0_req0_valid .*outside the bands, VDD on VDD$' "$work/report.txt"; then
  echo "PASS the check failed on the moved cell (exit $status)"
  exit 0
fi
echo "FAIL the check did not catch the moved cell (exit $status)"
exit 1
