#!/bin/sh
# prefilter and scheduler unit tests: Icarus for the prefilter, Verilator for the scheduler
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/front}
mkdir -p "$out"
out=$(cd "$out" && pwd)
here=$root/tb/unit/front
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$root/rtl/sram_512x64.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

for tool in iverilog vvp verilator python3; do
    command -v $tool >/dev/null || { echo "front: $tool not found"; exit 1; }
done
[ -f "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" ] || { echo "front: SRAM models not found"; exit 1; }

passed=0
failed=0

# expect PASS (or FAIL for a deliberately broken reference) in a log
check() {
    name=$1
    want=$2
    log=$3
    if grep -q ": $want" "$log"; then
        echo "front: $name ok"
        passed=$((passed + 1))
    else
        echo "front: $name FAILED, see $log"
        failed=$((failed + 1))
    fi
}

# prefilter
mkdir -p "$out/pf" "$out/pf_bad"
iverilog -g2012 -DFUNCTIONAL -o "$out/prefilter.vvp" -s prefilter_tb \
    "$here/prefilter_tb.v" "$root/rtl/prefilter.v" $models
python3 "$here/prefilter_ref.py" "$out/pf"
python3 "$here/prefilter_ref.py" "$out/pf_bad" bad
(cd "$out/pf" && vvp -n "$out/prefilter.vvp" > prefilter.log)
(cd "$out/pf_bad" && vvp -n "$out/prefilter.vvp" > prefilter.log)
grep -E "FIGURE|prefilter_tb:" "$out/pf/prefilter.log"
check prefilter PASS "$out/pf/prefilter.log"
check prefilter_bad_reference FAIL "$out/pf_bad/prefilter.log"

# scheduler with the prefilter and the window macros
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module scheduler_tb -Mdir "$out/scheduler_obj" \
    "$here/scheduler_tb.v" "$root/rtl/scheduler.v" "$root/rtl/prefilter.v" $models > "$out/scheduler_build.log" 2>&1 ||
    { echo "front: scheduler build failed, see $out/scheduler_build.log"; exit 1; }
bin=$out/scheduler_obj/Vscheduler_tb

run_scheduler() {
    name=$1
    scenario=$2
    want=$3
    shift 3
    mkdir -p "$out/$name"
    python3 "$here/scheduler_ref.py" "$out/$name" "$scenario"
    (cd "$out/$name" && "$bin" "$@" > scheduler.log 2>&1) || true
    grep -E "FIGURE|scheduler_tb:" "$out/$name/scheduler.log" | tail -7
    check "$name" "$want" "$out/$name/scheduler.log"
}

run_scheduler functional functional PASS
run_scheduler full_load load PASS +spacing=24
run_scheduler spread_load load PASS +spacing=50
run_scheduler three_lanes load PASS +spacing=24 +job_cycles=195
run_scheduler fast_detector functional PASS +detector_init=200
run_scheduler hold hold PASS +spacing=24 +tracker_reads
run_scheduler bad_reference bad FAIL

echo "front: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
