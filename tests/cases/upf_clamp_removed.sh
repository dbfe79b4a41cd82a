#!/usr/bin/env bash
# UPF check bad inputs

# Three copies of the top netlist: one clamp deleted, a buffer named
# arr_edge_* put on a cluster output, and the same buffer under a name
# outside arr_edge_*. The second copy must pass the cluster and NoC rule,
# the other two must fail on the cell that was changed.
set -uo pipefail
if [ $# -lt 3 ]; then
    echo "usage: upf_clamp_removed.sh NETLIST WORK CHECK_COMMAND..."
    exit 1
fi
netlist=$1
work=$2
shift 2
[ -f "$netlist" ] || { echo "FAIL upf-check-fail-test: no netlist $netlist"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# Write the copies
python3 - "$netlist" "$work" <<'EDIT' || { echo "FAIL upf-check-fail-test: copies not written"; exit 1; }
import re
import sys

source, work = sys.argv[1], sys.argv[2]
text = open(source).read()

# Delete the first clamp of the netlist
clamp = re.search(r"\n +\w+ \\(u_iso\d\.g_bit\[\d+\]\.u_and) +\(.*?\);\n", text, re.S)
if not clamp:
    sys.exit(f"no clamp instance in {source}")
open(f"{work}/clamp_removed.v", "w").write(text[:clamp.start()] + "\n" + text[clamp.end():])
open(f"{work}/clamp.txt", "w").write(clamp.group(1).replace(".", "/") + "\n")
print(f"clamp_removed.v: {clamp.group(1)} deleted")

# Put a buffer between the first slice pin and cluster output port
outputs = set(re.findall(r"\n *output (cluster\d+_\w+);", text))
pin = next((match for match in re.finditer(r"\.cluster_\w+\((cluster\d+_\w+)\)", text)
            if match.group(1) in outputs), None)
if not pin:
    sys.exit(f"no cluster output port on a slice pin in {source}")
port = pin.group(1)
end = text.rindex("endmodule")
for name, copy in ((f"arr_edge_{port}", "edge_buffer.v"), (f"place_{port}", "edge_renamed.v")):
    edited = (text[:pin.start(1)] + f"{port}_slice" + text[pin.end(1):end]
              + f" wire {port}_slice;\n BUFx2_ASAP7_75t_R {name} (.A({port}_slice),\n    .Y({port}));\n"
              + text[end:])
    open(f"{work}/{copy}", "w").write(edited)
    print(f"{copy}: BUFx2_ASAP7_75t_R {name} drives {port}")
open(f"{work}/port.txt", "w").write(port + "\n")
EDIT
clamp=$(cat "$work/clamp.txt")
port=$(cat "$work/port.txt")
misses=0

# Run the check on each copy
for copy in clamp_removed edge_buffer edge_renamed; do
    echo "Running the UPF check on $copy.v, log $work/$copy.log"
    "$@" --list 100000 --netlist "$work/$copy.v" > "$work/$copy.log" 2>&1
    echo "exit $?, $(tail -1 "$work/$copy.log")"
done

# Judge each copy on its own cell
if grep -q '^FAIL upf-check' "$work/clamp_removed.log" && grep -qF "$clamp is not in the netlist" "$work/clamp_removed.log"; then
    echo "PASS the deleted clamp $clamp was reported"
else
    echo "FAIL the check did not report the deleted clamp $clamp"
    misses=$((misses + 1))
fi
if grep -Eq '^cluster and NoC cells +1 +0$' "$work/edge_buffer.log" && grep -q 'arr_edge_\*: 1 instances' "$work/edge_buffer.log"; then
    echo "PASS arr_edge_$port was taken into PD_ARR and passed"
else
    echo "FAIL arr_edge_$port was not checked as one cell of PD_ARR"
    misses=$((misses + 1))
fi
if grep -q '^FAIL upf-check' "$work/edge_renamed.log" \
        && grep -qF "place_$port is on a cluster or NoC net in PD_TOP" "$work/edge_renamed.log"; then
    echo "PASS place_$port was reported on the cluster net"
else
    echo "FAIL the check did not report place_$port on the cluster net"
    misses=$((misses + 1))
fi

if [ "$misses" -ne 0 ]; then
    echo "FAIL upf-check-fail-test: $misses of 3 copies judged wrongly"
    exit 1
fi
echo "PASS upf-check-fail-test: the deleted clamp and the renamed buffer fail, the arr_edge_ buffer passes"
