#!/bin/sh
# SYMBOL_CYCLES must equal ceil(512 / LANES) + 24, so 195 and 110, and case
# cutrow must leave exactly its stream and counters at both widths
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/lanes}
design=${DESIGN:-design.json}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || {
    echo "LANES FAIL: cannot read the file list of $design"
    exit 1
}

status=0
for lanes in 3 6; do
    want=$(( (512 + lanes - 1) / lanes + 24 ))
    rm -rf $out/obj$lanes
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL \
            --Mdir $out/obj$lanes --top-module lanes_tb -o lanes_tb -GLANES=$lanes -Itb -Irtl \
            -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j 4 \
            tests/lanes/cells.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
            $files tests/lanes/lanes_tb.v > $out/build$lanes.log 2>&1; then
        echo "LANES $lanes FAIL: build failed, see $out/build$lanes.log"
        status=1
        continue
    fi
    $out/obj$lanes/lanes_tb > $out/run$lanes.log 2>&1
    code=$?
    log=$out/run$lanes.log

    failed=0
    got=$(sed -n 's/^LANES [0-9]* SYMBOL_CYCLES \([0-9]*\) .*/\1/p' $log)
    if [ -n "$got" ] && [ "$got" = "$want" ]; then
        echo "LANES $lanes PASS: SYMBOL_CYCLES $got"
    else
        echo "LANES $lanes FAIL: SYMBOL_CYCLES '${got}', expected $want, see $log"
        failed=1
    fi

    # a failed assertion stops the run early with a nonzero exit
    result=$(sed -n "s/^LANES $lanes case cutrow \(.*\)/\1/p" $log)
    if [ $code -eq 0 ] && [ "${result%%:*}" = "PASS" ]; then
        echo "LANES $lanes PASS: case cutrow, ${result#PASS: }"
    else
        echo "LANES $lanes FAIL: case cutrow, exit $code, ${result:-no result}, see $log"
        grep -m 3 -e "^error" -e "Assertion failed" -e "^BENCH FAIL" $log
        failed=1
    fi
    if [ $failed -eq 0 ] && ! grep -q "^LANES PASS" $log; then
        echo "LANES $lanes FAIL: errors outside both checks, see $log"
        failed=1
    fi
    [ $failed -eq 0 ] || status=1
done
exit $status
