#!/bin/bash
# Scan flush simulation on a gate-level netlist

set -u
if [ $# -lt 4 ]; then
    echo "usage: scan_sim.sh NAME slice|top WORK NETLIST [SLICE_NETLIST]"
    exit 1
fi
name=$1
level=$2
work=$3
shift 3
project=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
start=$(date +%s)

fail() {
    echo "FAIL $name: $*"
    exit 1
}

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# Gather the netlists
netlists=()
for source in "$@"; do
    [ -f "$source" ] || fail "missing netlist $source"
    case "$source" in
        *.odb)
            verilog=$work/$(basename "$source" .odb)_$(basename "$(dirname "$source")").v
            echo "$name: writing $verilog from $source"
            printf 'read_db %s\nwrite_verilog %s\n' "$source" "$verilog" > "$work/write_netlist.tcl"
            openroad -exit -no_init -no_splash -threads 1 "$work/write_netlist.tcl" \
                > "$work/write_netlist.log" 2>&1 || fail "openroad could not write $verilog"
            netlists+=("$verilog")
            ;;
        *.v)
            netlists+=("$source")
            ;;
        *)
            fail "cannot read netlist $source"
            ;;
    esac
done

# Rename instances that share a net's name
# OpenROAD allows it, Verilog does not, so the simulation reads a copy.
simulated=()
for netlist in "${netlists[@]}"; do
    copy=$work/sim_$(basename "$netlist")
    python3 - "$netlist" "$copy" <<'RENAME' || fail "cannot rename instances of $netlist"
import re
import sys
text = open(sys.argv[1]).read()
nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", text, re.M))
count = 0


def rename(match):
    global count
    if match.group(2) in nets:
        count += 1
        return f"{match.group(1)}{match.group(2)}_cell ("
    return match.group(0)


text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)(\S+)\s+\(", rename, text, flags=re.M)

# Drop fill and tap cells, which have no pins
text, dropped = re.subn(r"^\s*(?:FILLER|TAPCELL)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
print(f"renamed {count} instances and dropped {dropped} fill and tap cells in {sys.argv[1]}")
RENAME
    simulated+=("$copy")
done

# Trace the chains
# One slice takes about 20 minutes to flush in Icarus, and the top about six
# times as long.
if [ "$level" = top ]; then
    seconds=${SCAN_SIM_SECONDS:-14400}
    chains=53
    top=ccu
    cases=(--case scan_en=1 --case test_mode=1 --case arr_iso=0)
    define=-DTOP_LEVEL
else
    seconds=${SCAN_SIM_SECONDS:-3600}
    chains=8
    top=ccu_slice
    cases=(--case scan_en=1 --case test_mode=1)
    define=
fi
liberty=()
for group in SIMPLE AO OA INVBUF SEQ; do
    file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_RVT_TT_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$file" ] || fail "no $group Liberty in $platform"
    liberty+=(--liberty "$file")
done
echo "$name: tracing the chains of $top"
python3 "$project/scripts/scan_chains.py" --top $top --chains $chains "${cases[@]}" "${liberty[@]}" \
    --table "$work/chains.hex" "${netlists[@]}" 2>&1 | tee "$work/trace.log"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    reason=$(sed -n 's/^scan_chains: error: //p' "$work/trace.log" | head -1)
    fail "${reason:-$(tail -1 "$work/trace.log")}"
fi

# Cell models for every threshold flavour
# The kit models cover RVT only, so the LVT and SLVT copies are made here by
# renaming. Tap cells have no function and get an empty module.
models=()
for file in "$platform"/verilog/stdcell/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF,SEQ}_RVT_*.v; do
    [ -f "$file" ] || fail "missing cell models in $platform/verilog/stdcell"
    models+=("$file")
    for flavour in L SL; do
        copy=$work/$(basename "$file" .v)_$flavour.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
        models+=("$copy")
    done
done
printf 'module TAPCELL_ASAP7_75t_%s;\nendmodule\n' R L SL > "$work/tapcells.v"
models+=("$work/tapcells.v")

# Compile and run
echo "$name: compiling"
iverilog -g2012 -o "$work/scan.vvp" -s scan_flush_tb -DSCAN_CHAINS=$chains \
    -DCHAIN_TABLE="\"$work/chains.hex\"" $define "${models[@]}" "$project"/tb/models/*.v \
    "${simulated[@]}" "$project/tb/scan_flush_tb.v" > "$work/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone' "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed, see $work/compile.log"
echo "$name: shifting"
timeout "$seconds" vvp -n "$work/scan.vvp" > "$work/run.log" 2>&1
status=$?
grep -v ': cycle [0-9]*$' "$work/run.log"
[ $status -ne 124 ] || fail "time-out after $seconds s"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q '^scan_flush_tb: clean$' "$work/run.log" || fail "$(grep 'chains failed\|no table entry' "$work/run.log" | head -1)"
echo "$name: $(( $(date +%s) - start )) s"
echo "PASS $name"
