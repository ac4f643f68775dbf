#!/bin/bash
# any mismatch, failed build or missing tool exits non-zero
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-${DETECTOR_BUILD:-$root/build/detector/unit}}
mkdir -p "$out"
cd "$root"

for tool in iverilog vvp python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
srams="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
tables="rtl/reference_gen.v rtl/sine_table.v"
trellis="rtl/trellis.v rtl/correlator.v rtl/corr_lane.v rtl/acs.v $tables rtl/clock_gate.v"
detector="rtl/detector.v rtl/tracker.v $trellis rtl/loop_update.v rtl/acquisition.v rtl/dqpsk_detector.v rtl/traceback.v rtl/sram_512x64.v"

failures=0
bad_runs=0

# vectors from the Python reference
python3 tb/unit/detector/gen_units.py --out "$out/units" || exit 1
python3 tb/unit/detector/gen_acquisition.py --out "$out/units" || exit 1
python3 tb/unit/detector/gen_detector.py --out "$out/vec" --rounds 52 --seed 1 || exit 1

# compile NAME TOP FILES... ; run NAME VECTORS [PLUSARGS]
compile() {
    local name=$1 top=$2
    shift 2
    if ! iverilog -g2012 -DFUNCTIONAL -o "$out/$name" -s "$top" "$@" 2> "$out/$name.build.log"; then
        grep -v "sorry: ifnone" "$out/$name.build.log"
        echo "FAIL: $name does not build"
        failures=$((failures + 1))
        return 1
    fi
}

run() {
    local name=$1 vectors=$2
    shift 2
    vvp -n "$out/$name" +vectors="$vectors" "$@" > "$out/$name.log" 2>&1
    grep -E "^(PASS|FAIL)|FIGURE" "$out/$name.log"
    if grep -q "^PASS" "$out/$name.log" && ! grep -q "ERROR" "$out/$name.log"; then
        return 0
    fi
    grep "ERROR" "$out/$name.log" | head -5
    echo "FAIL: $name"
    failures=$((failures + 1))
    return 1
}

# expected to fail: the check must see the bad input
run_bad() {
    local name=$1 vectors=$2 what=$3
    local log="$out/$name.bad${bad_runs}.log"
    shift 3
    bad_runs=$((bad_runs + 1))
    vvp -n "$out/$name" +vectors="$vectors" "$@" > "$log" 2>&1
    if grep -q "ERROR" "$log"; then
        echo "caught: $what"
    else
        echo "FAIL: $what was not caught"
        failures=$((failures + 1))
    fi
}

compile tb_tables tb_tables tb/unit/detector/tb_tables.v $tables && run tb_tables "$out/units"
compile tb_acs tb_acs tb/unit/detector/tb_acs.v rtl/acs.v && run tb_acs "$out/units"
compile tb_tracker tb_tracker tb/unit/detector/tb_tracker.v rtl/tracker.v rtl/sine_table.v rtl/clock_gate.v $models \
    && run tb_tracker "$out/units"
compile tb_stage3 tb_stage3 tb/unit/detector/tb_stage3.v rtl/loop_update.v rtl/dqpsk_detector.v $tables \
    && run tb_stage3 "$out/units"
for lanes in 3 4 5 6; do
    slot=$(( (512 + lanes - 1) / lanes + 24 ))
    compile tb_acquisition_$lanes tb_acquisition -Ptb_acquisition.SLOT_CYCLES=$slot tb/unit/detector/tb_acquisition.v \
        rtl/acquisition.v rtl/loop_update.v $tables rtl/clock_gate.v $models && run tb_acquisition_$lanes "$out/units"
done

for lanes in 3 4 5 6; do
    compile tb_trellis_$lanes tb_trellis -Ptb_trellis.LANES=$lanes tb/unit/detector/tb_trellis.v $trellis $models \
        && run tb_trellis_$lanes "$out/units"
done

for lanes in 3 4 5 6; do
    compile tb_detector_$lanes tb_detector -Ptb_detector.LANES=$lanes tb/unit/detector/tb_detector.v \
        $detector $srams $models && run tb_detector_$lanes "$out/vec"
done

# negative checks: a wrong expected byte, a wrong acquisition word, and a forced schedule collision
mkdir -p "$out/bad" "$out/bad_units"
python3 - "$out/units/acquisition.txt" "$out/bad_units/acquisition.txt" <<'PY' || exit 1
import sys
lines = open(sys.argv[1]).read().splitlines()
k = next(n for n, text in enumerate(lines) if text.split()[3] == '3')
fields = lines[k].split()
fields[4] = '%08x' % (int(fields[4], 16) ^ (1 << 6))
lines[k] = ' '.join(fields)
open(sys.argv[2], 'w').write('\n'.join(lines) + '\n')
PY
if [ -x "$out/tb_acquisition_6" ]; then
    run_bad tb_acquisition_6 "$out/bad_units" "wrong acquisition word"
fi
cp "$out"/vec/* "$out/bad/"
python3 - "$out/vec/jobs.hex" "$out/bad/jobs.hex" <<'PY' || exit 1
import sys
lines = open(sys.argv[1]).read().split()
value = int(lines[150], 16) ^ (1 << 40)
lines[150] = '%012x' % value
open(sys.argv[2], 'w').write('\n'.join(lines) + '\n')
PY
if [ -x "$out/tb_detector_4" ]; then
    run_bad tb_detector_4 "$out/bad" "wrong soft-bit byte"
    run_bad tb_detector_4 "$out/vec" "context access collision" +collide
fi

if [ "$failures" -ne 0 ]; then
    echo "detector unit tests: $failures failure(s)"
    exit 1
fi
echo "detector unit tests: all passed"
