#!/bin/bash
# Memory test bench bad inputs

# Each case builds tb/mbist_fault_tb.sv on a copy of the slice RTL, planted
# or not, and runs the one [[extra_bench]] entry of signoff/ccu_slice.toml
# that must catch it. The case passes when that run ends in BENCH FAIL with
# the expected message and a non-zero exit.

set -u
if [ $# -lt 2 ]; then
    echo "usage: mbist_fault_planted_rtl.sh CASE|all WORK"
    exit 1
fi
case_name=$1
work=$2
project=$(cd "$(dirname "$0")/../.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
cases=(home_tag_untested value_flags_crossed unknown_macro)

if [ "$case_name" = all ]; then
    status=0
    for name in "${cases[@]}"; do
        "$0" "$name" "$work/$name" || status=1
    done
    exit $status
fi

case $case_name in
    # the home tag macro's BIST enable takes its reset while rst_n is high
    home_tag_untested)
        entry=dut.u_home_tag.u_macro
        args=
        expect='macro 10 \(u_home_tag\) reads pass, expected fail' ;;
    # the home value and waiter macros report each other's compare
    value_flags_crossed)
        entry=dut.u_home_value.u_macro
        args=
        expect='macro 11 \(u_home_value\) reads pass, expected fail' ;;
    # the run names a macro that the slice does not have
    unknown_macro)
        entry=dut.u_bank0.u_macro
        args="+stuck_macro=dut.u_bank8.u_macro"
        expect='\+stuck_macro=dut.u_bank8.u_macro names none of the 13 macros' ;;
    *)
        echo "unknown case $case_name"
        exit 1 ;;
esac
rm -rf "$work"
mkdir -p "$work" || { echo "cannot make $work"; exit 1; }

# Read the bench entry from the sign-off configuration
python3 - "$project" "$entry" > "$work/entry.txt" <<'ENTRY' || { echo "FAIL $case_name: no bench entry for $entry"; exit 1; }
import sys
import tomllib
project, macro = sys.argv[1], sys.argv[2]
config = tomllib.load(open(f"{project}/signoff/ccu_slice.toml", "rb"))
benches = [bench for bench in config.get("extra_bench", []) if bench["top"] == "mbist_fault_tb"]
if len(benches) != 1:
    sys.exit(f"{len(benches)} [[extra_bench]] entries have the top mbist_fault_tb")
runs = [run for run in benches[0]["plusargs"] if f"+stuck_macro={macro} " in run + " "]
if len(runs) != 1:
    sys.exit(f"{len(runs)} runs plant {macro}")
print(" ".join(f"{project}/{name}" for name in benches[0]["files"]))
print(" ".join(f"-D{name}" for name in benches[0].get("defines", [])))
print(runs[0])
ENTRY
bench_files=$(sed -n 1p "$work/entry.txt")
defines=$(sed -n 2p "$work/entry.txt")
run_args=$(echo $args $(sed -n 3p "$work/entry.txt"))

# Plant the fault in a copy of the RTL
cp -r "$project/rtl" "$work/rtl" || exit 1
echo "$case_name: copying the RTL"
python3 - "$work/rtl" "$case_name" <<'PLANT' || exit 1
import sys
root, name = sys.argv[1], sys.argv[2]
mbist = "slice/slice_mbist.v"
plants = {
    "home_tag_untested": [
        (mbist, "            bist_en_128 <= 1'b0;\n", ""),
        (mbist, "            bist_en_128 <= running & ~address[7];\n", ""),
        (mbist, "    always @(posedge clk) begin\n        bist_addr <= address;",
         "    always @(posedge clk) begin\n        if (rst_n) begin\n            bist_en_128 <= 1'b0;\n"
         "        end else begin\n            bist_en_128 <= running & ~address[7];\n        end\n    end\n\n"
         "    always @(posedge clk) begin\n        bist_addr <= address;"),
    ],
    "value_flags_crossed": [
        (mbist, "assign macro_mismatch[11] = |(home_value_rdata ^ expect_word);",
         "assign macro_mismatch[11] = |(home_waiter_rdata ^ expect_word);"),
        (mbist, "assign macro_mismatch[12] = |(home_waiter_rdata ^ expect_word);",
         "assign macro_mismatch[12] = |(home_value_rdata ^ expect_word);"),
    ],
    "unknown_macro": [],
}
for path, old, new in plants[name]:
    text = open(f"{root}/{path}").read()
    if text.count(old) != 1:
        sys.exit(f"cannot plant: '{old.strip()}' not found once in {path}")
    open(f"{root}/{path}", "w").write(text.replace(old, new))
print(f"{name}: {len(plants[name])} edits planted" if plants[name] else f"{name}: RTL left as it is")
PLANT

# Build the bench with the kit models of the three cells in the RTL
cells=()
for group in SIMPLE INVBUF SEQ; do
    file=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -1)
    [ -n "$file" ] || { echo "no $group cell models in $platform"; exit 1; }
    cells+=("$file")
done
files=$(python3 -c "import json, sys; print(' '.join(sys.argv[2] + '/rtl/' + f[4:] for f in json.load(open(sys.argv[1]))['files']))" \
    "$project/designs/ccu_slice.json" "$work") || exit 1
echo "$case_name: building, log in $work/build.log"
verilator --binary --timing -j 2 --top-module mbist_fault_tb -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique $defines --Mdir "$work/obj" -o sim $files "$project"/tb/models/*.v "${cells[@]}" \
    $bench_files > "$work/build.log" 2>&1 \
    || { echo "FAIL $case_name: build failed, see $work/build.log"; exit 1; }

# Run the entry that must catch the fault
echo "$case_name: running $run_args, log in $work/run.log"
timeout 120 "$work/obj/sim" $run_args +period_ns=1.01725 > "$work/run.log" 2>&1
code=$?
[ $code -ne 124 ] || { echo "FAIL $case_name: time-out"; exit 1; }
[ $code -ne 0 ] || { echo "FAIL $case_name: the bench exited with 0"; exit 1; }
grep -q '^BENCH FAIL$' "$work/run.log" || { echo "FAIL $case_name: the bench did not fail"; exit 1; }
grep -Eq "$expect" "$work/run.log" || { echo "FAIL $case_name: the bench failed, but not with the expected message"; exit 1; }
grep '^ERROR' "$work/run.log" | head -4
echo "PASS $case_name"
