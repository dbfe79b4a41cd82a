#!/bin/bash
# Four-state RTL simulation of the top in Icarus

set -u
if [ $# -lt 3 ]; then
    echo "usage: rtl_sim.sh NAME BENCH WORK [--replace RTL=COPY] [--extra FILE]"
    exit 1
fi
name=$1
bench=$2
work=$3
shift 3
project=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
seconds=${RTL_SIM_SECONDS:-1800}
start=$(date +%s)
hookup=()
extra=()
while [ $# -gt 0 ]; do
    case "$1" in
        --replace) hookup+=(--replace "$2"); shift 2 ;;
        --extra) extra+=("$project/$2"); shift 2 ;;
        *) echo "FAIL $name: cannot parse argument $1"; exit 1 ;;
    esac
done

fail() {
    echo "FAIL $name: $*"
    [ -d "$work" ] && echo "FAIL $name: $*" > "$work/result.txt"
    exit 1
}

for tool in yosys iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$project/tb/$bench.sv" "${extra[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# Port hookup, register list and supply tasks from the RTL
python3 "$project/scripts/sim_hookup.py" "$work" "${hookup[@]}" || fail "no hookup generated"

# The RTL instantiates three kit cells, whose models are read in place
cells=()
for group in SIMPLE INVBUF SEQ; do
    file=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -1)
    [ -n "$file" ] || fail "no $group cell models in $platform"
    cells+=("$file")
done
models=("$project"/tb/models/*.v)
[ -f "${models[0]}" ] || fail "no SRAM models in tb/models"

# Each extra file holds one more top-level module of its own name
roots=(-s "$bench")
for file in "${extra[@]}"; do
    roots+=(-s "$(basename "$file" .v)")
done

echo "$name: compiling $bench"
iverilog -g2012 -o "$work/$bench.vvp" "${roots[@]}" -I "$work" -I "$project/tb" \
    $(cat "$work/rtl_files.txt") "${models[@]}" "${cells[@]}" "$project/tb/$bench.sv" "${extra[@]}" \
    > "$work/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone' "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed, see $work/compile.log"

echo "$name: running, log in $work/run.log"
timeout "$seconds" vvp -n "$work/$bench.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -ne 124 ] || fail "time-out after $seconds s"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "^$bench: clean\$" "$work/run.log" \
    || fail "$(sed -n "s/^$bench: not clean: //p" "$work/run.log" | grep . || echo 'no result line')"
echo "$name: $(( $(date +%s) - start )) s"
echo "PASS $name" | tee "$work/result.txt"
