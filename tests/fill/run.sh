#!/bin/sh
# scripts/gds_fill.py on a small chip built here: the filled layout must pass
# tests/fill/check_fill.py, and both must fail on spoiled inputs
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/fill
out=${1:-$root/build/fill}
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
status=0
rm -rf "$out"
mkdir -p "$out"
cd "$root"

expect() {
    want=$1
    name=$2
    shift 2
    "$@" > "$out/$name.log" 2>&1
    got=$?
    if [ $got -eq $want ]; then
        echo "fill: $name exits $got as it should"
    else
        echo "fill: $name FAILED, exits $got where $want was expected, see $out/$name.log"
        status=1
    fi
}

holds() {
    name=$1
    text=$2
    if ! grep -q -- "$text" "$out/$name.log"; then
        echo "fill: $name FAILED, no '$text' in $out/$name.log"
        status=1
    fi
}

fill() {
    KLAYOUT_PATH=$kit PDK=ihp-sg13g2 klayout -n sg13g2 -zz -r scripts/gds_fill.py -rd input="$1" -rd output="$2"
}

if ! python3 $here/make_case.py $out/case.gds > $out/case.log 2>&1; then
    echo "fill: FAILED, the test layout was not built, see $out/case.log"
    exit 1
fi

expect 0 as_built fill $out/case.gds $out/filled.gds
holds as_built "^gds_fill: wrote"
expect 0 check_as_built python3 $here/check_fill.py $out/filled.gds
holds check_as_built " 0 misses"

# a second seal ring
expect 1 sealed_twice fill $out/filled.gds $out/twice.gds
holds sealed_twice "already holds a seal ring"

# GatPoly:nofill over the whole die leaves GatPoly under its 15%
python3 - $out/case.gds $out/nofill.gds <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
top.shapes(layout.layer(5, 23)).insert(top.bbox())
layout.write(sys.argv[2])
EOF
expect 1 gatpoly_nofill fill $out/nofill.gds $out/nofill_filled.gds
holds gatpoly_nofill "MISS GatPoly covers"

# one Metal2 tile moved onto a wire, and one Activ tile into a cell
python3 - $out/filled.gds $out/spoiled.gds <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
wire = next(top.shapes(layout.layer(10, 0)).each()).bbox()
tile = next(top.shapes(layout.layer(10, 22)).each())
tile.box = tile.box.moved(wire.center() - tile.box.center())
cell = next(instance.bbox() for instance in top.each_inst() if instance.cell.name == 'sg13g2_inv_1')
tile = next(top.shapes(layout.layer(1, 22)).each())
tile.box = tile.box.moved(cell.center() - tile.box.center())
layout.write(sys.argv[2])
EOF
expect 1 check_spoiled python3 $here/check_fill.py $out/spoiled.gds
holds check_spoiled "MISS  M2Fil to 10/0"
holds check_spoiled "MISS  AFil cells"
exit $status
