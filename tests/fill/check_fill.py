import argparse
import sys

import klayout.db as db

FILLER, GRID = 22, 0.005
DEVICE_LAYERS = {1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46}
TRANS, DFPAD, EDGESEAL, SEAL_SPACE = (26, 0), (41, 0), 39, 4.9

# fill rules of the kit, main and extra decks: rule, fill layer, width min and
# max, space between fill, and the layers that fill keeps its distance from
FRONT = [
    ('AFil', 1, 1.0, 5.0, 0.42, [((6, 0), 1.1), ((5, 0), 1.1), ((1, 0), 0.42), ((31, 0), 1.0), ((32, 0), 1.0),
                                 (TRANS, 1.0), (DFPAD, 11.2)]),
    ('GFil', 5, 0.7, 5.0, 0.8, [((1, 0), 1.1), ((5, 0), 1.1), ((6, 0), 1.1), ((14, 0), 1.1), ((7, 21), 1.1),
                                ((28, 0), 1.1), ((31, 0), 1.1), ((32, 0), 1.1), (TRANS, 1.1)]),
]
METALS = [('M%dFil' % number, layer, 1.0, 5.0, 0.42, [((layer, 0), 0.42), (TRANS, 1.0)])
          for number, layer in enumerate((8, 10, 30, 50, 67), 1)]
METALS += [('TM%dFil' % number, layer, 5.0, 10.0, 3.0, [((layer, 0), 3.0), (TRANS, 4.9)])
           for number, layer in enumerate((126, 134), 1)]

parser = argparse.ArgumentParser(prog='tests/fill/check_fill.py')
parser.add_argument('gds', help='a layout with seal ring and fill')
parser.add_argument('--threads', type=int, default=4)
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print('check_fill: cannot read %s: %s' % (args.gds, error))
    sys.exit(2)
top = layout.top_cell()
dbu = layout.dbu
misses = 0


def um(value):
    return int(round(value / dbu))


def miss(rule, found, text):
    global misses
    if found.count():
        misses += 1
        box = found.bbox().to_dtype(dbu)
        print('MISS  %s: %d %s, first within (%.2f, %.2f; %.2f, %.2f)' % (rule, found.count(), text, box.left, box.bottom, box.right, box.top))


def shapes(layer):
    index = layout.find_layer(*layer)
    return top.begin_shapes_rec(index) if index is not None else None


def region(layer):
    found = shapes(layer)
    return db.Region(found) if found is not None else db.Region()


# distances to drawn layers are measured in tiles, so that the memories'
# contacts are never flattened at once
def too_close(fill, layer, distance):
    other = shapes(layer)
    if other is None:
        return db.Region()
    tiles = db.TilingProcessor()
    tiles.dbu, tiles.threads = dbu, args.threads
    tiles.tile_size(100.0, 100.0)
    tiles.tile_border(distance + 1.0, distance + 1.0)
    tiles.input('fill', fill)
    tiles.input('other', other)
    found = db.Region()
    tiles.output('found', found)
    tiles.queue('_output(found, (fill.separation_check(other, %d).polygons + (fill & other)) & _tile)' % um(distance))
    tiles.execute('distance')
    return found


die = top.bbox()
boundary = layout.find_layer(189, 4)
if boundary is not None and not top.shapes(boundary).is_empty():
    die = db.Region(top.shapes(boundary)).bbox()
seal = region((EDGESEAL, 4)).bbox()
if seal != die:
    misses += 1
    print('MISS  seal ring: its boundary %s is not the die %s' % (seal.to_dtype(dbu), die.to_dtype(dbu)))
zone = region((EDGESEAL, 0)).holes().sized(-um(SEAL_SPACE))
drawn = {index: {layout.get_info(layer).layer for layer in layout.layer_indexes() if not layout.cell(index).bbox(layer).empty()}
         for index in top.each_child_cell()}
devices = {index for index, layers in drawn.items() if layers & DEVICE_LAYERS and EDGESEAL not in layers}


def outlines(layer=None):
    return db.Region([instance.bbox() for instance in top.each_inst() if instance.cell_index in devices
                      and (layer is None or layer in drawn[instance.cell_index])])


pads = region(DFPAD)

total = 0
for rule, layer, narrowest, widest, space, distances in FRONT + METALS:
    fill = region((layer, FILLER))
    total += fill.count()
    miss(rule + ' width', fill.width_check(um(narrowest)).polygons(), 'places narrower than %g um' % narrowest)
    miss(rule + ' width', fill.with_bbox_max(um(widest) + 1, None), 'shapes wider than %g um' % widest)
    miss(rule + ' space', fill.space_check(um(space)).polygons(), 'gaps under %g um' % space)
    for other, distance in distances:
        miss('%s to %d/%d' % (rule, *other), too_close(fill, other, distance), 'places nearer than %g um' % distance)
    miss(rule + ' grid', fill.grid_check(um(GRID), um(GRID)).polygons(), 'corners off the %g um grid' % GRID)
    miss(rule + ' seal ring', fill - zone, 'shapes outside the seal ring or within %g um of it' % SEAL_SPACE)
    miss(rule + ' bond pad', fill & pads, 'shapes over a bond pad')
    miss(rule + ' cells', fill & outlines(None if layer in (1, 5) else layer), 'shapes over a cell')
miss('GFil.j', region((1, FILLER)) & region((5, FILLER)), 'places of GatPoly fill over Activ fill')

if total == 0:
    print('check_fill: %s holds no fill' % args.gds)
    sys.exit(1)
print('check_fill: %d fill shapes, %d misses' % (total, misses))
sys.exit(1 if misses else 0)
