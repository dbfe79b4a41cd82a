#!/bin/bash
# Bench bad inputs: single faults planted in a copy of the RTL

# Each case plants one fault in one slice, and the bench entry named with it
# must fail with the expected message.

set -u
if [ $# -lt 2 ]; then
    echo "usage: bench_planted_rtl.sh CASE|all WORK"
    exit 1
fi
case_name=$1
work=$2
project=$(cd "$(dirname "$0")/../.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
cases=(home_drain_stuck miss_behind_store tracker_beats_early fill_hold_repeats urgent_fill_bank4 release_second_slot)

if [ "$case_name" = all ]; then
    status=0
    for name in "${cases[@]}"; do
        "$0" "$name" "$work/$name" || status=1
    done
    exit $status
fi

case $case_name in
    # home entry 4 of slice 3 never leaves the waiter-dirty state
    home_drain_stuck)
        test=sync_rates
        expect='home 3 served [0-9.]+ atomics per cycle on eight buffered lines, below one per cycle' ;;
    # port 0 of slice 0 misses a store that entered the buffer a cycle earlier
    miss_behind_store)
        test=cache_cases
        expect='NoC 0 read of line [0-9a-f]+ accepted before the write of word [0-9a-f]+ to it was acknowledged' ;;
    # fill tracker 4 of slice 3 counts beats that are not its own
    tracker_beats_early)
        test=cache_cases
        expect='NoC 3 write of word [0-9a-f]+ accepted while the read of its line is open' ;;
    # port 0 of slice 2 drops ready again and again while a fill response waits
    fill_hold_repeats)
        test=cache_cases
        expect='cluster 2 port 0: ready dropped in [0-9]+ cycles \([1-9][0-9]* of them back to back\)' ;;
    # the bank 4 fill queue of slice 1 never takes a slot ahead of the hits
    urgent_fill_bank4)
        test=cache_cases
        expect='cluster 1: misses behind a busy bank 4 finished at cycle [0-9]+, after the stream ended' ;;
    # the sync port of slice 4 takes the release number of its second slot late
    release_second_slot)
        test=release_cases
        expect='cluster 4: release in the second queue slot answered at cycle [0-9]+, after the later store was acknowledged' ;;
    *)
        echo "unknown case $case_name"
        exit 1 ;;
esac
rm -rf "$work"
mkdir -p "$work" || { echo "cannot make $work"; exit 1; }

# Plant the fault in a copy of the RTL
cp -r "$project/rtl" "$work/rtl" || exit 1
echo "$case_name: planting the fault"
python3 - "$work/rtl" "$case_name" <<'PLANT' || exit 1
import sys
root, name = sys.argv[1], sys.argv[2]

# A parameter carries the fault down to the one slice that gets it
slice_param = ("slice/ccu_slice.v", "parameter WTB_DEPTH = 4\n", "parameter WTB_DEPTH = 4,\n    parameter PLANT = 0\n")
home = [
    ("slice/slice_home.v", "module slice_home (", "module slice_home #(parameter PLANT = 0) ("),
    ("slice/ccu_slice.v", "slice_home u_home (", "slice_home #(.PLANT(PLANT)) u_home ("),
]
front = [
    ("slice/slice_front.v", "parameter WTB_DEPTH = 4\n", "parameter WTB_DEPTH = 4,\n    parameter PLANT = 0\n"),
    ("slice/ccu_slice.v", ".WTB_DEPTH (WTB_DEPTH)\n    ) u_front (", ".WTB_DEPTH (WTB_DEPTH),\n        .PLANT (PLANT)\n    ) u_front ("),
]
fill = [
    ("slice/slice_fill.v", "module slice_fill (", "module slice_fill #(parameter PLANT = 0) ("),
    ("slice/ccu_slice.v", "slice_fill u_fill (", "slice_fill #(.PLANT(PLANT)) u_fill ("),
]
sync_port = [
    ("slice/slice_sync_port.v", "module slice_sync_port (", "module slice_sync_port #(parameter PLANT = 0) ("),
    ("slice/ccu_slice.v", "slice_sync_port u_sync_port (", "slice_sync_port #(.PLANT(PLANT)) u_sync_port ("),
]
plants = {
    "home_drain_stuck": (3, home + [(
        "slice/slice_home.v",
        "wire [7:0] waiter_drained = waiter_drain_pick & {8{waiter_drain}};",
        "wire [7:0] waiter_drained = waiter_drain_pick & {8{waiter_drain}} & (PLANT ? 8'b1110_1111 : 8'hFF);")]),
    "miss_behind_store": (0, front + [(
        "slice/slice_front.v",
        "| (own_line3 & prev_wtb[p]) |",
        "| ((PLANT && p == 0) ? 1'b0 : (own_line3 & prev_wtb[p])) |")]),
    "tracker_beats_early": (3, fill + [(
        "slice/slice_fill.v",
        "                    if (beat_here) begin",
        "                    if (beat_here ^ (PLANT && j == 4)) begin")]),
    "fill_hold_repeats": (2, front + [(
        "slice/slice_front.v",
        "response_hold <= fill_rsp_valid[p] & load6 & ~hold_done & ~response_hold;",
        "response_hold <= fill_rsp_valid[p] & load6 & ~hold_done & ~(response_hold & ~(PLANT && p == 0));")]),
    "urgent_fill_bank4": (1, front + [(
        "slice/slice_front.v",
        "assign claim_now = fill_urgent & ~claim1 & ~claim2 & ~reserve3;",
        "assign claim_now = fill_urgent & ~claim1 & ~claim2 & ~reserve3 & (PLANT ? 8'hEF : 8'hFF);")]),
    "release_second_slot": (4, sync_port + [(
        "slice/slice_sync_port.v",
        "            slot0_seq <= slot1_fresh ? store_seq_accepted : slot1_seq;",
        "            slot0_seq <= (slot1_fresh | PLANT) ? store_seq_accepted : slot1_seq;")]),
}
slice, edits = plants[name]
edits = [slice_param] + edits + [("top/ccu.v", f"ccu_slice u_slice{slice} (", f"ccu_slice #(.PLANT(1)) u_slice{slice} (")]
for path, old, new in edits:
    text = open(f"{root}/{path}").read()
    if text.count(old) != 1:
        sys.exit(f"cannot plant: '{old}' not found once in {path}")
    open(f"{root}/{path}", "w").write(text.replace(old, new))
PLANT

# Build the bench with the kit models of the three cells in the RTL
cells=()
for group in SIMPLE INVBUF SEQ; do
    file=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -1)
    [ -n "$file" ] || { echo "no $group cell models in $platform"; exit 1; }
    cells+=("$file")
done
files=$(python3 -c "import json, sys; print(' '.join(sys.argv[2] + '/rtl/' + f[4:] for f in json.load(open(sys.argv[1]))['files']))" \
    "$project/designs/ccu.json" "$work") || exit 1
echo "$case_name: building, log in $work/build.log"
verilator --binary --timing -j 3 --top-module ccu_tb -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --Mdir "$work/obj" -o sim $files "$project"/tb/models/*.v "${cells[@]}" \
    "$project/tb/ccu_ref_model.sv" "$project/tb/ccu_tb.sv" > "$work/build.log" 2>&1 \
    || { echo "FAIL $case_name: build failed, see $work/build.log"; exit 1; }

# Run the entry that must catch the fault
echo "$case_name: running $test, log in $work/run.log"
timeout 300 "$work/obj/sim" +test=$test > "$work/run.log" 2>&1
[ $? -ne 124 ] || { echo "FAIL $case_name: time-out"; exit 1; }
grep -q '^BENCH FAIL$' "$work/run.log" || { echo "FAIL $case_name: the bench did not fail"; exit 1; }
grep -Eq "$expect" "$work/run.log" || { echo "FAIL $case_name: the bench failed, but not with the expected message"; exit 1; }
grep '^ERROR' "$work/run.log" | head -4
echo "PASS $case_name"
