#!/bin/bash
# a survivor, a failing control, a missing tool or a change that does not match once exits non-zero
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${MUTANT_BUILD:-/var/cache/hf_mut}
mkdir -p "$out"
out=$(cd "$out" && pwd)
lanes=4
unit_seconds=120
bench_seconds=120
cd "$root"

for tool in iverilog vvp verilator make python3 signoff timeout prlimit; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
for file in $models; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file not found"
        exit 1
    fi
done

# mutants: name, top-level run, text in rtl/acquisition.v, replacement
# lock_align plays slots, because no delta = 16 symbol of workload changes a soft bit when it acquires
names=()
runs=()
finds=()
changes=()

mutant() {
    names+=("$1")
    runs+=("$2")
    finds+=("$3")
    changes+=("$4")
}

mutant align_gear     workload "{11'd448,  3'd2}"                 "{11'd448,  3'd1}"
mutant prior_gear     workload "{11'd798,  3'd3}"                 "{11'd790,  3'd3}"
mutant lock_align     slots    "(delta <= LOCK_ALIGN)"            "(delta < LOCK_ALIGN)"
mutant lock_cone      workload "LOCK_CONE_I = 3'd5"               "LOCK_CONE_I = 3'd4"
mutant lock_z_i       workload "delta_near && z_i_above &&"       "delta_near &&"
mutant spread_round   workload "spread     <= 12'sd2;"            "spread     <= 12'sd0;"
mutant spread_sign    workload "spread_step = diff - first_diff"  "spread_step = first_diff - diff"
mutant cube_offset    workload "term_offset = 10'sd133;"          "term_offset = 10'sd129;"
mutant cube_weight    workload "term_double    = 1'b1;"           "term_double    = 1'b0;"
mutant cube_exponent  workload "phi[term_first] - less_angle"     "phi[term_first] + less_angle"
mutant start_mu       workload "restart ? MU_START : mu"          "mu"
mutant start_freq     workload "restart ? 6'd0 : freq"            "freq"

# names on the command line pick a subset
picked=("${!names[@]}")
if [ $# -gt 0 ]; then
    picked=()
    for wanted in "$@"; do
        found=""
        for k in "${!names[@]}"; do
            if [ "${names[$k]}" = "$wanted" ]; then
                found=$k
            fi
        done
        if [ -z "$found" ]; then
            echo "FAIL: no mutant $wanted"
            exit 1
        fi
        picked+=("$found")
    done
fi

start=$(date +%s)
failures=0

# the sign-off's own build and run commands, from a bench check of this tree
signoff_out=$out/signoff
echo "sign-off bench check into $signoff_out"
if ! signoff run signoff/horsefly_rx.toml --only design,bench -j 4 --out "$signoff_out" > "$out/signoff.log" 2>&1; then
    tail -n 5 "$out/signoff.log"
    echo "FAIL: the sign-off bench check fails on the unmutated tree"
    exit 1
fi
for file in build.log.cmd compile.log.cmd; do
    if [ ! -f "$signoff_out/bench/$file" ]; then
        echo "FAIL: no $signoff_out/bench/$file"
        exit 1
    fi
done
build_command=$(cat "$signoff_out/bench/build.log.cmd")
compile_command=$(cat "$signoff_out/bench/compile.log.cmd")

# vectors from the Python reference
python3 tb/unit/detector/gen_acquisition.py --out "$out/units" || exit 1

# unit bench on a copy, as run.sh builds it
unit_build() {
    local rtl=$1/rtl
    local slot=$(( (512 + lanes - 1) / lanes + 24 ))
    iverilog -g2012 -DFUNCTIONAL -o "$1/tb_acquisition" -s tb_acquisition -Ptb_acquisition.SLOT_CYCLES=$slot \
        tb/unit/detector/tb_acquisition.v "$rtl/acquisition.v" "$rtl/loop_update.v" "$rtl/reference_gen.v" \
        "$rtl/sine_table.v" "$rtl/clock_gate.v" $models > "$1/unit.build.log" 2>&1
}

unit_pass() {
    timeout $unit_seconds vvp -n "$1/tb_acquisition" +vectors="$out/units" > "$1/unit.log" 2>&1 || return 1
    grep -q "^PASS" "$1/unit.log" && ! grep -q "ERROR" "$1/unit.log"
}

# top-level bench on a copy, with the sign-off's commands pointed at it
top_build() {
    local copy=$1
    local build=${build_command//"$root/rtl/"/"$copy/rtl/"}
    build=${build//"-I$root/rtl "/"-I$copy/rtl "}
    build=${build//"--Mdir $signoff_out/bench/obj "/"--Mdir $copy/obj "}
    local compile=${compile_command//"cd $signoff_out/bench "/"cd $copy "}
    if [[ "$build" == *"$root/rtl/"* || "$build" != *"$copy/rtl/acquisition.v"* \
        || "$build" != *"--Mdir $copy/obj "* || "$compile" != *"cd $copy "* ]]; then
        echo "FAIL: the sign-off's build commands no longer have the expected form"
        exit 1
    fi
    bash -c "$build" > "$copy/top.build.log" 2>&1 && bash -c "$compile" > "$copy/top.compile.log" 2>&1
}

top_pass() {
    local copy=$1 run=$2
    local file=$signoff_out/bench/run.test=$run.log.cmd
    if [ ! -f "$file" ]; then
        echo "FAIL: no $file"
        exit 1
    fi
    local command
    command=$(cat "$file")
    command=${command//"$signoff_out/bench/obj/bench "/"$copy/obj/bench "}
    if [[ "$command" != *"$copy/obj/bench "* ]]; then
        echo "FAIL: the sign-off's $run command no longer has the expected form"
        exit 1
    fi
    timeout $bench_seconds bash -c "$command" > "$copy/top.$run.log" 2>&1 || return 1
    grep -q "^BENCH PASS" "$copy/top.$run.log" && ! grep -q "^BENCH FAIL" "$copy/top.$run.log"
}

# copy NAME: a fresh copy of the RTL under $out/NAME
copy_rtl() {
    local copy=$out/$1
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp rtl/*.v "$copy/rtl/"
}

# apply COPY FIND CHANGE: prints the line of the change, fails unless FIND occurs exactly once
apply() {
    python3 - "$1/rtl/acquisition.v" "$2" "$3" <<'PY'
import sys
path, find, change = sys.argv[1:]
text = open(path).read()
if text.count(find) != 1:
    sys.exit(1)
at = text.index(find)
open(path, 'w').write(text.replace(find, change))
print(text.count('\n', 0, at) + 1)
PY
}

# control: the unmutated copy must pass both benches
copy_rtl control
if ! unit_build "$out/control" || ! top_build "$out/control"; then
    echo "FAIL: the unmutated copy does not build, see $out/control"
    exit 1
fi
if ! unit_pass "$out/control"; then
    tail -n 3 "$out/control/unit.log"
    echo "FAIL: the unmutated copy fails the unit bench"
    exit 1
fi
for run in $(for k in "${picked[@]}"; do echo "${runs[$k]}"; done | sort -u); do
    if ! top_pass "$out/control" "$run"; then
        tail -n 3 "$out/control/top.$run.log"
        echo "FAIL: the unmutated copy fails the top-level $run run"
        exit 1
    fi
done
echo "control: unit bench and top-level runs pass ($(( $(date +%s) - start )) s)"

printf '%-14s %-18s %-70s %-5s %s\n' mutant place change unit top-level
for k in "${picked[@]}"; do
    name=${names[$k]}
    run=${runs[$k]}
    copy_rtl "$name"
    if ! line=$(apply "$out/$name" "${finds[$k]}" "${changes[$k]}"); then
        echo "FAIL: $name, '${finds[$k]}' does not occur exactly once in rtl/acquisition.v"
        failures=$((failures + 1))
        continue
    fi

    # a mutant that does not build is a broken mutant, not a caught one
    if ! unit_build "$out/$name" || ! top_build "$out/$name"; then
        echo "FAIL: $name does not build, see $out/$name"
        failures=$((failures + 1))
        continue
    fi

    unit=yes
    if unit_pass "$out/$name"; then
        unit=no
    fi
    top=yes
    if top_pass "$out/$name" "$run"; then
        top=no
    fi

    printf '%-14s %-18s %-70s %-5s %s\n' "$name" "acquisition.v:$line" "${finds[$k]} -> ${changes[$k]}" \
        "$unit" "$top ($run)"
    if [ $unit = no ] || [ $top = no ]; then
        failures=$((failures + 1))
    fi
done

echo "mutants: ${#picked[@]} in $(( $(date +%s) - start )) s"
if [ $failures -ne 0 ]; then
    echo "acquisition mutants: $failures survived or could not be applied"
    exit 1
fi
echo "acquisition mutants: all caught by both benches"
