import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser(prog='scripts/check_utilization')
parser.add_argument('database', help='placed or final .odb')
parser.add_argument('--die', type=float, nargs=2, default=[3220.0, 2088.0], metavar=('WIDTH', 'HEIGHT'), help='um')
parser.add_argument('--core', type=float, nargs=2, default=[2500.0, 1368.0], metavar=('WIDTH', 'HEIGHT'), help='um')
parser.add_argument('--ceiling', type=float, default=60.0, help='percent')
parser.add_argument('--reference', type=float, default=52.0,
                    help='percent at which the outline was fixed, reported for comparison only')
args = parser.parse_args()

if not os.path.isfile(args.database):
    print('check_utilization: FAILED, no database at %s' % args.database)
    sys.exit(2)
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
if core.area() == 0:
    print('check_utilization: FAILED, %s has no core area' % args.database)
    sys.exit(2)

# fill cells and decaps are CORE SPACER, bond pads COVER
counts = {'cells': [0, 0], 'macros': [0, 0], 'fillers': [0, 0], 'pads': [0, 0]}
misses = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isFiller():
        group = 'fillers'
    elif master.isPad() or master.isCover():
        group = 'pads'
    elif master.isBlock():
        group = 'macros'
    else:
        group = 'cells'
    counts[group][0] += 1
    counts[group][1] += area
    if group in ('cells', 'macros'):
        box = inst.getBBox()
        if not inst.isPlaced():
            misses.append('%s (%s) is not placed' % (inst.getName(), master.getName()))
        elif (box.xMin() < core.xMin() or box.yMin() < core.yMin()
              or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            misses.append('%s (%s) lies outside the core' % (inst.getName(), master.getName()))

# the outline; the rows snap the core to the site grid, so it may fall short by one row
die = block.getDieArea()
row_height = max((row.getSite().getHeight() for row in block.getRows()), default=0) / dbu
for name, box, want, slack in (('die', die, args.die, 0.01), ('core', core, args.core, row_height + 0.01)):
    size = (box.dx() / dbu, box.dy() / dbu)
    if abs(size[0] - want[0]) > slack or abs(size[1] - want[1]) > slack:
        misses.append('%s is %.2f x %.2f um, the outline is %.2f x %.2f um' % (name, size[0], size[1], want[0], want[1]))

square = float(dbu * dbu)
cell_area = counts['cells'][1] / square
macro_area = counts['macros'][1] / square
core_area = core.area() / square
utilization = 100 * (cell_area + macro_area) / core_area

print('cell area    %12.1f um2  %d cells' % (cell_area, counts['cells'][0]))
print('macro area   %12.1f um2  %d macros' % (macro_area, counts['macros'][0]))
print('core area    %12.1f um2  %.2f x %.2f um' % (core_area, core.dx() / dbu, core.dy() / dbu))
print('left out     %12.1f um2  %d fillers and decaps, and %d pad ring cells'
      % (counts['fillers'][1] / square, counts['fillers'][0], counts['pads'][0]))
print('die          %.2f x %.2f um' % (die.dx() / dbu, die.dy() / dbu))
print('utilization  %.2f%%, %+.2f points from the %.1f%% that fixed the outline, ceiling %.1f%%'
      % (utilization, utilization - args.reference, args.reference, args.ceiling))
if utilization > args.ceiling:
    misses.append('utilization %.2f%% is above the ceiling of %.1f%%' % (utilization, args.ceiling))
for text in misses[:20]:
    print('MISS  ' + text)
print('check_utilization: %s, %.2f%% of the core, %d misses' % ('FAILED' if misses else 'passed', utilization, len(misses)))
sys.exit(1 if misses else 0)
