#!/usr/bin/env bash
# UPF check without port supplies

# The check runs on the UPF as it stands and on a copy without its
# set_port_attributes commands. The copy leaves the cluster and NoC ports on
# the primary supply of PD_TOP, so it must fail the port supply rule, which
# the UPF as it stands must pass.
set -uo pipefail
if [ $# -lt 4 ]; then
    echo "usage: upf_port_supplies_removed.sh UPF NETLIST WORK CHECK_COMMAND..."
    exit 1
fi
upf=$1
netlist=$2
work=$3
shift 3
[ -f "$upf" ] || { echo "FAIL upf-check-fail-test: no UPF $upf"; exit 1; }
[ -f "$netlist" ] || { echo "FAIL upf-check-fail-test: no netlist $netlist"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# Write the copy
python3 - "$upf" "$work/no_port_supplies.upf" <<'EDIT' || { echo "FAIL upf-check-fail-test: copy not written"; exit 1; }
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
command = re.compile(r"^[ \t]*set_port_attributes\b(?:[^\n]*\\\n)*[^\n]*\n", re.M)
removed = command.findall(text)
if not removed:
    sys.exit(f"no set_port_attributes in {source}")
open(copy, "w").write(command.sub("", text))
print(f"no_port_supplies.upf: {len(removed)} set_port_attributes commands removed")
EDIT

# Run the check on both
for name in as_is no_port_supplies; do
    file=$upf
    [ "$name" = as_is ] || file=$work/$name.upf
    echo "Running the UPF check on $file, log $work/$name.log"
    "$@" --list 5 --upf "$file" --netlist "$netlist" > "$work/$name.log" 2>&1
    echo "exit $?, $(tail -1 "$work/$name.log")"
done
misses=0

# Judge the port supply rule in each
if grep -Eq '^port supplies +[1-9][0-9]* +0$' "$work/as_is.log"; then
    echo "PASS the UPF as it stands gives every cluster and NoC port its supply"
else
    echo "FAIL the UPF as it stands did not pass the port supply rule"
    misses=$((misses + 1))
fi
if grep -q '^FAIL upf-check' "$work/no_port_supplies.log" \
        && grep -Eq '^port supplies +[0-9]+ +[1-9][0-9]*$' "$work/no_port_supplies.log" \
        && grep -q 'no top port has VDD_ARR as its driver or receiver supply' "$work/no_port_supplies.log"; then
    echo "PASS the copy without port supplies failed:"
    grep -E '^(port supplies|array outputs|cluster and NoC cells) ' "$work/no_port_supplies.log" | sed 's/^/  /'
else
    echo "FAIL the check did not report the missing port supplies"
    misses=$((misses + 1))
fi

if [ "$misses" -ne 0 ]; then
    echo "FAIL upf-check-fail-test: $misses of 2 UPF files judged wrongly"
    exit 1
fi
echo "PASS upf-check-fail-test: the UPF without port supplies fails, the UPF as it stands passes the port rule"
