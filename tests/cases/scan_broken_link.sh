#!/bin/bash
# Scan flush bad input: one scan connection cut

set -u
if [ $# -lt 2 ]; then
    echo "usage: scan_broken_link.sh SLICE_NETLIST WORK"
    exit 1
fi
netlist=$1
work=$2
project=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$work"
mkdir -p "$work"

# Write the netlist out of a database
if [[ "$netlist" == *.odb ]]; then
    [ -f "$netlist" ] || { echo "missing $netlist"; exit 1; }
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/slice.v" > "$work/write_netlist.tcl"
    openroad -exit -no_init -no_splash -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || { echo "openroad could not write the netlist"; exit 1; }
    netlist=$work/slice.v
fi

# Tie the scan input of the 1000th scan flop to 0
python3 - "$netlist" "$work/slice_broken.v" <<'CUT' || exit 1
import re
import sys
text = open(sys.argv[1]).read()
links = list(re.finditer(r"\.SI\(([^()]+)\)", text))
if len(links) < 1000:
    sys.exit(f"only {len(links)} scan inputs in {sys.argv[1]}")
link = links[999]
print(f"cutting SI from {link.group(1).strip()}")
text = text[:link.start()] + ".SI(1'b0)" + text[link.end():]
open(sys.argv[2], "w").write(text)
CUT

# The flush must fail on the copy
if "$project/scripts/scan_sim.sh" scan-sim-slice slice "$work/run" "$work/slice_broken.v"; then
    echo "scan-sim-slice passed on a broken chain"
    exit 1
fi
echo "scan-sim-slice failed on the broken chain, as it must"
