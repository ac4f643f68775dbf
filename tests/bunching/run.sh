#!/bin/sh
set -u
cd "$(dirname "$0")/../.."
out=${BUILD:-build/bunching}
rtl=${RTL_ROOT:-.}
jobs=${JOBS:-8}
random_count=${RANDOM_PATTERNS:-200}
worst_count=${WORST_PATTERNS:-60}
peak_count=${PEAK_PATTERNS:-4}
drift_count=${DRIFT_PATTERNS:-8}
rounds=${ROUNDS:-60}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
started=$(date +%s)
mkdir -p $out

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$rtl") || {
    echo "BUNCHING FAIL: cannot read the file list of $rtl/design.json"
    exit 1
}

# RTL from before the hold flag is checked on its job count alone, and the
# core_clk queue behind the crossing FIFO is probed where the RTL has one
defines=""
grep -q "reg *hold;" $rtl/rtl/scheduler.v || defines="-DNO_HOLD_FLAG"
grep -q "ingress_queue" $rtl/design.json && defines="$defines -DINGRESS_QUEUE"

# patterns and their expected soft bits
rm -rf $out/patterns
{
    seq 1 $random_count | sed 's/^/random:/'
    seq 1 $worst_count | sed 's/^/worst:/'
    seq 1 $peak_count | sed 's/^/peak:/'
    seq 1 $drift_count | sed 's/^/drift:/'
} | xargs -P $jobs -n 4 python3 tests/bunching/make_patterns.py --out $out/patterns --rounds $rounds \
    > $out/patterns.log 2>&1 || {
    echo "BUNCHING FAIL: pattern generation failed, see $out/patterns.log"
    exit 1
}
patterns=$(ls $out/patterns)

# three builds side by side, two threads each
for lanes in 3 4 6; do
    rm -rf $out/obj$lanes
    verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL $defines \
        --Mdir $out/obj$lanes --top-module bunching_tb -o bunching_tb -GLANES=$lanes -Itb -I$rtl/rtl \
        -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" -j 2 \
        tests/bunching/cells.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
        $files tests/bunching/bunching_tb.sv > $out/build$lanes.log 2>&1 &
done
wait
for lanes in 3 4 6; do
    if [ ! -x $out/obj$lanes/bunching_tb ]; then
        echo "BUNCHING FAIL: LANES $lanes build failed, see $out/build$lanes.log"
        exit 1
    fi
done

# every pattern at every LANES
rm -rf $out/run
mkdir -p $out/run
for lanes in 3 4 6; do
    for pattern in $patterns; do
        echo $lanes $pattern
    done
done | xargs -P $jobs -n 2 sh -c '
    log='$out'/run/$1_$0.log
    '$out'/obj$0/bunching_tb +pattern='$out'/patterns/$1 > $log 2>&1
    echo "exit $?" >> $log
'

# peaks and verdicts
peaks() {
    awk -v label="$1" '
        $1 == "PEAKS" {
            for (i = 2; i <= NF; i++) {
                split($i, pair, "=")
                v[pair[1]] = pair[2]
            }
            if (v["fifo"] + 0 > fifo) { fifo = v["fifo"] + 0; fifo_where = v["pattern"] " instant " v["fifo_instant"] }
            if (v["pending"] + 0 > pending) { pending = v["pending"] + 0; pending_where = v["pattern"] " instant " v["pending_instant"] }
            if (v["crossing"] + 0 > crossing) crossing = v["crossing"] + 0
            depth = v["depth"]; crossing_depth = v["crossing_depth"]; top = v["top"]; hold += v["hold"]; runs++
        }
        END {
            printf "%s: %d runs reported, ingress buffer peak %d of %d (%s), crossing FIFO alone %d of %d, pending peak %d of %d (%s), hold rose in %d\n",
                label, runs, fifo, depth, fifo_where, crossing, crossing_depth, pending, top, pending_where, hold
        }' | sed "s|$out/patterns/||g"
}

passed=0
failed=0
for lanes in 3 4 6; do
    cat $out/run/*_$lanes.log | peaks "LANES $lanes"
    cat $out/run/peak*_$lanes.log | peaks "LANES $lanes, constructed worst case"
    for log in $out/run/*_$lanes.log; do
        if grep -q "^BUNCHING PASS" $log && grep -q "^exit 0" $log; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            if [ $failed -le 5 ]; then
                echo "  FAIL $log"
                grep -E "^error|%Error|FAIL|^exit" $log | head -4 | sed 's/^/    /'
            fi
        fi
    done
done

echo "run time $(( $(date +%s) - started )) s"
echo "bunching: $passed passed, $failed failed"
[ $failed -eq 0 ]
