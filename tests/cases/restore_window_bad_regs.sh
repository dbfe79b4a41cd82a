#!/bin/bash
# Restore window test on the register port and on two bad copies of it

# The bench is built with CCU_TB_PROBE, which forces the isolation
# synchronizers, and runs restore_window. Case none must pass. Each bad copy
# of ccu_regs.v must fail with the expected message.

set -u
if [ $# -lt 2 ]; then
    echo "usage: restore_window_bad_regs.sh none|ungated|short_check|rsp_ready_ungated|all WORK"
    exit 1
fi
case_name=$1
work=$2
project=$(cd "$(dirname "$0")/../.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$project/designs/ccu.json") \
    || { echo "FAIL $case_name: no clk period in designs/ccu.json"; exit 1; }

if [ "$case_name" = all ]; then
    status=0
    for name in none ungated short_check rsp_ready_ungated; do
        "$0" "$name" "$work/$name" || status=1
    done
    exit $status
fi

old2=''
new2=''
patched=rtl/top/ccu_regs.v
case $case_name in
    # the register port as it stands
    none)
        old=''
        new=''
        expect='' ;;
    # the request valid without its gate on the synchronized isolation
    ungated)
        old='assign cfg_req_valid = slice_request & {6{~array_isolated}};'
        new='assign cfg_req_valid = slice_request;'
        expect='valid or ready into slices [01]+ still 1 at clk edge 4 after arr_iso rose' ;;
    # the reply used as soon as reply_q shows it, two cycles early
    # Since the reply stage registers each slice's reply a cycle before
    # reply_q, a check one cycle shorter (the earlier bad copy, check_wait
    # left at 0) still sees a late first synchronizer stage, and the bench
    # rightly passed it. Ending the access in the cycle that reply_q shows
    # the reply leaves a late stage unseen.
    short_check)
        old='                        state <= STATE_CHECK;
                        check_wait <= 1'"'"'b1;'
        new='                        state <= STATE_DONE;
                        ack <= 1'"'"'b1;
                        result_error <= 1'"'"'b0;'
        old2='        end else if (state == STATE_CHECK && !blocked && !check_wait && !cfg_req_write) begin'
        new2='        end else if (state == STATE_SLICE && !blocked && reply_q && !cfg_req_write) begin'
        expect='torn reply delivered' ;;
    # the crossbar's registered response ready without its gate on the
    # slice's synchronized isolation: it then falls a cycle late (mutant 93
    # of the sign-off run on commit 84fcbe3, which the sign-off bench,
    # without forcing, does not kill)
    rsp_ready_ungated)
        patched=rtl/top/ccu_sync_xbar.v
        old='            assign xbar_rsp_out_ready[src] = ready_q & ~isolated[src];'
        new='            assign xbar_rsp_out_ready[src] = ready_q;'
        expect='valid or ready into slices [01]+ still 1 at clk edge 4 after arr_iso rose' ;;
    *)
        echo "unknown case $case_name"
        exit 1 ;;
esac
rm -rf "$work"
mkdir -p "$work" || { echo "cannot make $work"; exit 1; }

# Copy the RTL and patch the register port
cp -r "$project/rtl" "$work/rtl" || exit 1
if [ -n "$old" ]; then
    echo "$case_name: patching $patched"
    python3 - "$work/$patched" "$old" "$new" "$old2" "$new2" <<'PATCH' || exit 1
import sys
path = sys.argv[1]
text = open(path).read()
pairs = sys.argv[2:]
for old, new in zip(pairs[0::2], pairs[1::2]):
    if not old:
        continue
    if text.count(old) != 1:
        sys.exit(f"cannot patch: '{old.strip()}' not found once in {path}")
    text = text.replace(old, new)
open(path, "w").write(text)
PATCH
fi

# Build the probe bench with the kit models of the three cells in the RTL
cells=()
for group in SIMPLE INVBUF SEQ; do
    file=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -1)
    [ -n "$file" ] || { echo "FAIL $case_name: no $group cell models in $platform"; exit 1; }
    cells+=("$file")
done
files=$(python3 -c "import json, sys; print(' '.join(sys.argv[2] + '/rtl/' + f[4:] for f in json.load(open(sys.argv[1]))['files']))" \
    "$project/designs/ccu.json" "$work") || exit 1
echo "$case_name: building, log in $work/build.log"
verilator --binary --timing -j 2 --top-module ccu_tb -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DCCU_TB_PROBE \
    --Mdir "$work/obj" -o sim $files "$project"/tb/models/*.v "${cells[@]}" \
    "$project/tb/ccu_ref_model.sv" "$project/tb/ccu_tb.sv" > "$work/build.log" 2>&1 \
    || { echo "FAIL $case_name: build failed, see $work/build.log"; exit 1; }

# Run the restore window test
echo "$case_name: running restore_window, log in $work/run.log"
timeout 600 "$work/obj/sim" +test=restore_window +period_ns=$period > "$work/run.log" 2>&1
status=$?
[ $status -ne 124 ] || { echo "FAIL $case_name: time-out"; exit 1; }
grep -E '^  (reads|writes|[0-9]+ )' "$work/run.log"
if [ "$case_name" = none ]; then
    [ $status -eq 0 ] || { echo "FAIL $case_name: the bench exited with $status"; exit 1; }
    [ "$(grep -v '^- ' "$work/run.log" | grep . | tail -1)" = "BENCH PASS" ] \
        || { grep '^ERROR' "$work/run.log" | head -4; echo "FAIL $case_name: the bench did not pass"; exit 1; }
else
    grep -q '^BENCH FAIL$' "$work/run.log" || { echo "FAIL $case_name: the bench did not fail"; exit 1; }
    grep -Eq "$expect" "$work/run.log" || { echo "FAIL $case_name: the bench failed, but not with the expected message"; exit 1; }
    grep '^ERROR' "$work/run.log" | head -4
fi
echo "PASS $case_name"
