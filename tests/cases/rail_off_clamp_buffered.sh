#!/bin/bash
# Rail-off netlist bad input: one clamp of slice 2 replaced by a buffer

set -uo pipefail
if [ $# -ne 3 ]; then
    echo "usage: rail_off_clamp_buffered.sh TOP_NETLIST SLICE_NETLIST WORK"
    exit 1
fi
top=$1
slice=$2
work=$3
project=$(cd "$(dirname "$0")/../.." && pwd)
for file in "$top" "$slice"; do
    [ -f "$file" ] || { echo "FAIL rail-off-sim-netlist-fail-test: missing $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Buffer the first clamp of u_iso2 that takes a slice pin straight
# The buffer passes the slice side, so the unknown of the parked slice
# reaches the top side of the clamp.
python3 - "$top" "$slice" "$work" <<'EDIT' || { echo "FAIL rail-off-sim-netlist-fail-test: no copy written"; exit 1; }
import re
import sys

top, slice_netlist, work = sys.argv[1:]
outputs = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", open(slice_netlist).read(), re.M))
text = open(top).read()
instance = re.search(r"^ ccu_slice u_slice2 \((.*?)\);$", text, re.M | re.S)
if not instance:
    sys.exit(f"no u_slice2 in {top}")
slice_nets = set()
for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(1)):
    if pin in outputs:
        slice_nets.update(net.strip() for net in nets.strip("{} \n").split(","))
for clamp in re.finditer(r"^ (AND2\w+) (\\u_iso2[./]g_bit\[\d+\][./]u_and) +\((.*?)\);$", text, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", clamp.group(3)))
    side = next((pins[pin] for pin in ("A", "B") if pins[pin].strip() in slice_nets), None)
    if side:
        break
else:
    sys.exit(f"no clamp of u_iso2 on a slice pin in {top}")
buffer = f" BUFx2_ASAP7_75t_R {clamp.group(2)}  (.A({side}),\n    .Y({pins['Y']}));"
open(f"{work}/top_clamp_buffered.v", "w").write(text[:clamp.start()] + buffer + text[clamp.end():])
print(f"{clamp.group(1)} {clamp.group(2)[1:]} replaced by BUFx2_ASAP7_75t_R from {side.strip()}")
EDIT

# The run must fail on the clamp outputs of slice 2
"$project/scripts/rail_off_netlist.sh" rail-off-sim-netlist "$work/run" "$work/top_clamp_buffered.v" "$slice"
if [ $? -eq 0 ]; then
    echo "FAIL rail-off-sim-netlist-fail-test: the run passed with a buffered clamp"
    exit 1
fi
if ! grep -q 'UNKNOWN u_iso2 clamp outputs' "$work/run/run.log"; then
    echo "FAIL rail-off-sim-netlist-fail-test: the run failed, but not on the clamps of u_iso2"
    exit 1
fi
echo "PASS rail-off-sim-netlist-fail-test: the buffered clamp was reported"
