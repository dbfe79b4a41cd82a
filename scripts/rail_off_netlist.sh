#!/bin/bash
# Rail-off simulation on the final netlists

set -u
if [ $# -ne 4 ]; then
    echo "usage: rail_off_netlist.sh NAME WORK TOP_NETLIST SLICE_NETLIST"
    exit 1
fi
name=$1
work=$2
top=$3
slice=$4
project=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
seconds=${RAIL_OFF_NETLIST_SECONDS:-21600}
start=$(date +%s)

fail() {
    echo "FAIL $name: $*"
    [ -d "$work" ] && echo "FAIL $name: $*" > "$work/result.txt"
    exit 1
}

# Check the tools and inputs
for tool in yosys iverilog vvp stdbuf python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$top" "$slice" "$project/tb/rail_off_tb.sv"; do
    [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work/rtl" || fail "cannot make $work"

# Take the port hookup and output checks from the RTL
python3 "$project/scripts/sim_hookup.py" "$work/rtl" || fail "no hookup generated"
cp "$work/rtl/ccu_ports.vh" "$work/" || fail "no port hookup"

# Gather the kit and SRAM models
models=()
for group in SIMPLE AO OA INVBUF SEQ; do
    file=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -1)
    [ -n "$file" ] || fail "no $group cell models in $platform"
    models+=("$file")
done
macros=("$project"/tb/models/*.v)
[ -f "${macros[0]}" ] || fail "no SRAM models in tb/models"

# Copy the netlists and write the register checks and supply tasks
echo "$name: reading $top and $slice"
python3 "$project/scripts/rail_off_netlist.py" "$work" --top "$top" --slice "$slice" --rtl "$work/rtl" \
    --cells "${models[@]}" --macros "${macros[@]}" 2>&1 | tee "$work/hookup.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "$(sed -n 's/^rail_off_netlist: //p' "$work/hookup.log" | tail -1)"

# Copy the models for every threshold flavour
# The flops get 10 ps from clock to output. The netlists carry no delays,
# and a flop on a short branch of the clock tree would otherwise change its
# output before a flop on a longer branch has taken the same edge.
flavoured=()
for file in "${models[@]}"; do
    for flavour in R L SL; do
        copy=$work/$(basename "$file" .v)_$flavour.v
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' "$file" > "$copy"
        flavoured+=("$copy")
    done
done
grep -q 'buf #(0.01) (QN, int_fwire_IQN);' "$work"/asap7sc7p5t_SEQ_RVT_*_R.v || fail "no flop output delayed"

# Compile
echo "$name: compiling"
iverilog -g2012 -o "$work/rail_off_tb.vvp" -s rail_off_tb -DSLICE_WTB_DEPTH="$(cat "$work/wtb_depth.txt")" \
    -I "$work" -I "$project/tb" "${flavoured[@]}" "${macros[@]}" "$work/sim_slice.v" "$work/sim_top.v" \
    "$project/tb/rail_off_tb.sv" > "$work/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone' "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed, see $work/compile.log"
echo "$name: compiled in $(( $(date +%s) - start )) s, running, log in $work/run.log"

# Run with line buffering, so that each phase shows as it ends
timeout "$seconds" stdbuf -oL vvp -n "$work/rail_off_tb.vvp" > "$work/run.log" 2>&1 &
simulation=$!
tail -n +1 --pid=$simulation -f "$work/run.log"
wait $simulation
status=$?

# Judge the run
[ $status -ne 124 ] || fail "time-out after $seconds s"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q '^rail_off_tb: clean$' "$work/run.log" \
    || fail "$(sed -n 's/^rail_off_tb: not clean: //p' "$work/run.log" | grep . || echo 'no result line')"
echo "$name: $(( $(date +%s) - start )) s"
echo "PASS $name" | tee "$work/result.txt"
