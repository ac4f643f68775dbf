import json
import math
import os
import re
import resource
import sys
import time

import numpy as np
import pya

FILLER, NOFILL, SLIT, PIN = 22, 23, 24, 2
ACTIV, GATPOLY, TRANS, EDGESEAL, DFPAD, NO_METAL_FILL, BOUNDARY = 1, 5, 26, 39, 41, 160, 189
# Activ, GatPoly, Cont, nSD, pSD, TRANS, SalBlock, NWell, nBuLay, ThickGateOx, PWell
DEVICE_LAYERS = {1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46}

# lengths in um, tiles as (size, gap) squares or (width, height, gap) bars,
# largest first
SEAL_MARGIN = 6.0
FRONT_CLEARANCE = 1.1
FRONT_PAD_CLEARANCE = 11.2
FRONT_TILES = [(4.6, 0.6), (2.0, 0.6), (1.2, 0.6)]
FRONT_PASS_GAP = 0.8
METAL_PAD_CLEARANCE = 5.0
SMALL_TILES = [(1.0, 2.0, 0.5), (2.0, 1.0, 0.5), (1.0, 1.0, 0.5)]
TOP_METAL_TILES = [(8.0, 8.0, 3.5), (5.0, 5.0, 3.0)]
# Metal4 and Metal5 are dense over the pad ring and the memories already, so
# open ground gets sparser squares there, which keep them under 60%
METALS = [
    ('Metal1', 8, 0.5, [(4.6, 4.6, 1.2)] + SMALL_TILES),
    ('Metal2', 10, 0.5, [(4.6, 4.6, 1.2)] + SMALL_TILES),
    ('Metal3', 30, 0.5, [(4.6, 4.6, 1.2)] + SMALL_TILES),
    ('Metal4', 50, 0.5, [(4.6, 4.6, 2.0)] + SMALL_TILES),
    ('Metal5', 67, 0.5, [(4.6, 4.6, 2.0)] + SMALL_TILES),
    ('TopMetal1', 126, 3.5, TOP_METAL_TILES),
    ('TopMetal2', 134, 3.5, TOP_METAL_TILES),
]

# density rules of the kit: layers counted, slits taken away, and the rule
# names of global min and max, window min and max, and window size
DENSITY = [
    ('Activ', [(1, 0), (1, 20), (1, 22)], [], 'AFil_g', 'AFil_g1', 'AFil_g2', 'AFil_g3', 'AFil_g_w'),
    ('GatPoly', [(5, 0), (5, 22)], [], 'GFil_g', None, None, None, None),
    ('Metal1', [(8, 0), (8, 22)], [(8, 24)], 'M1_j', 'M1_k', 'MFil_h', 'MFil_k', 'MFil_h_w'),
    ('Metal2', [(10, 0), (10, 22)], [(10, 24)], 'Mn_j', 'Mn_k', 'MFil_h', 'MFil_k', 'MFil_h_w'),
    ('Metal3', [(30, 0), (30, 22)], [(30, 24)], 'Mn_j', 'Mn_k', 'MFil_h', 'MFil_k', 'MFil_h_w'),
    ('Metal4', [(50, 0), (50, 22)], [(50, 24)], 'Mn_j', 'Mn_k', 'MFil_h', 'MFil_k', 'MFil_h_w'),
    ('Metal5', [(67, 0), (67, 22)], [(67, 24)], 'Mn_j', 'Mn_k', 'MFil_h', 'MFil_k', 'MFil_h_w'),
    ('TopMetal1', [(126, 0), (126, 22)], [(126, 24)], 'TM1_c', 'TM1_d', None, None, None),
    ('TopMetal2', [(134, 0), (134, 22)], [(134, 24)], 'TM2_c', 'TM2_d', None, None, None),
]
PIXEL = 20.0
GRID = 0.005


def fail(text):
    print('gds_fill: ' + text)
    sys.exit(1)


started = time.time()
source, target = globals().get('input'), globals().get('output')
if not isinstance(source, str) or not isinstance(target, str):
    fail('usage: klayout -n sg13g2 -zz -r gds_fill.py -rd input=6_final.gds -rd output=DESIGN.gds [-rd threads=N]')
threads = int(globals().get('threads', 4))
kit = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.tech', 'klayout')
with open(os.path.join(kit, 'tech', 'drc', 'rule_decks', 'sg13g2_tech_default.json')) as file:
    rules = json.load(file)['drc_rules']

layout = pya.Layout()
layout.read(source)
if len(layout.top_cells()) != 1:
    fail('%s has %d top cells, and fill goes into the design\'s own' % (source, len(layout.top_cells())))
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def region(layer, datatype, skip=()):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(list(skip))
    return pya.Region(shapes)


# die outline from the boundary that the flow streams, else the extent
boundary = layout.find_layer(BOUNDARY, 4)
die = top.bbox()
if boundary is not None and not top.shapes(boundary).is_empty():
    die = pya.Region(top.shapes(boundary)).bbox()
grid = um(GRID)
origin = pya.Point(die.left // grid * grid, die.bottom // grid * grid)
if not region(EDGESEAL, 0).is_empty():
    fail('%s already holds a seal ring' % source)

# seal ring
library = pya.Library.library_by_name('SG13_dev')
if library is None:
    fail('no SG13_dev library: run klayout with -n sg13g2 and KLAYOUT_PATH at the kit')
sealring = library.layout().pcell_declaration('sealring')
edge = next(float(re.sub('[a-zA-Z]+', '', str(parameter.default)))
            for parameter in sealring.get_parameters() if parameter.name == 'edgeBox')
# this PCell's l runs along x and w along y, while sealring.py passes the
# width as w and so turns the ring on a die that is not square
seal = layout.add_pcell_variant(library, sealring.id(), {
    'l': '%.3fu' % (die.width() * dbu - 2 * edge),
    'w': '%.3fu' % (die.height() * dbu - 2 * edge)})
top.insert(pya.CellInstArray(seal, pya.Trans(die.p1 - pya.Point())))
seal_box = region(EDGESEAL, 4).bbox()
if seal_box != die:
    fail('the seal ring boundary %s is not the die %s' % (seal_box.to_dtype(dbu), die.to_dtype(dbu)))
zone = region(EDGESEAL, 0).holes().sized(-um(SEAL_MARGIN))

# cells and keep-outs
infos = {index: layout.get_info(index) for index in layout.layer_indexes()}
devices, outlines = set(), {}
for index in top.each_child_cell():
    cell = layout.cell(index)
    drawn = {infos[layer].layer for layer in infos if not cell.bbox(layer).empty()}
    if index != seal and (drawn & DEVICE_LAYERS or DFPAD in drawn):
        devices.add(index)
        outlines[index] = drawn
boxes = {}
for instance in top.each_inst():
    if instance.cell_index in devices:
        boxes.setdefault(instance.cell_index, []).append(instance.bbox())
skip = devices | {seal}


def outline(layer=None):
    return pya.Region([box for index, found in boxes.items() if layer is None or layer in outlines[index] for box in found])


pads = region(DFPAD, 0)
loose = pya.Region()
for layer in DEVICE_LAYERS:
    loose += region(layer, 0, skip)
front_keep = (outline().sized(um(FRONT_CLEARANCE)) + loose.sized(um(FRONT_CLEARANCE))
              + region(ACTIV, NOFILL) + region(GATPOLY, NOFILL) + pads.sized(um(FRONT_PAD_CLEARANCE)))
print('gds_fill: die %s, %d cells outlined, %.0f s' % (die.to_dtype(dbu), sum(map(len, boxes.values())), time.time() - started))


def holder_and_tiles(layer, sizes):
    holder = layout.create_cell('%s_fill' % top.name)
    tiles = []
    for width, height in sizes:
        tiles.append(layout.create_cell('%s_fill_%d_%d' % (top.name, layer, len(tiles))))
        tiles[-1].shapes(layout.layer(layer, FILLER)).insert(pya.Box(0, 0, um(width), um(height)))
    return holder, tiles


# tiles of touching polygons can come closer than the gap, or overlap, since
# each polygon gets its own origin, so both tiles of such a pair are dropped
def settle(holder, tiles, layer, gap):
    index = layout.layer(layer, FILLER)
    placed = pya.Region(holder.begin_shapes_rec(index))
    placed.merged_semantics = False
    merged = placed.merged().snapped(grid, grid)
    crowded = merged.space_check(um(gap)).polygons()
    if merged.count() < placed.count():
        crowded += merged.interacting(placed, 2)
    top.shapes(index).insert(merged.not_interacting(crowded))
    for cell in [holder] + tiles:
        layout.delete_cell(cell.cell_index())


# Activ and GatPoly, in a checkerboard so neither covers the other
remaining = zone - front_keep
for size, gap in FRONT_TILES:
    pitch = um(size + gap)
    for layer, shift in ((ACTIV, 0), (GATPOLY, pitch)):
        holder, tiles = holder_and_tiles(layer, [(size, size)])
        holder.fill_region(remaining, tiles[0].cell_index(), tiles[0].bbox(), pya.Vector(pitch, pitch),
                           pya.Vector(-pitch, pitch), origin + pya.Vector(shift, 0), None, pya.Vector(), None)
        settle(holder, tiles, layer, gap)
    placed = pya.Region(top.shapes(layout.layer(ACTIV, FILLER))) + pya.Region(top.shapes(layout.layer(GATPOLY, FILLER)))
    remaining = zone - front_keep - placed.sized(um(FRONT_PASS_GAP))

# metals
for _, layer, clearance, tiles in METALS:
    inside = {index for index in devices if layer in outlines[index]} | {seal}
    wires = region(layer, 0, inside) + region(layer, PIN, inside) + region(layer, SLIT, inside)
    keep = ((wires + outline(layer)).sized(um(clearance)) + region(layer, NOFILL) + region(NO_METAL_FILL, 0)
            + region(TRANS, 0).sized(um(clearance)) + pads.sized(um(METAL_PAD_CLEARANCE)))
    remaining = zone - keep
    holder, cells = holder_and_tiles(layer, [(width, height) for width, height, _ in tiles])
    for cell, (width, height, gap) in zip(cells, tiles):
        parts, unfilled = pya.Region(), pya.Region()
        holder.fill_region(remaining, cell.cell_index(), cell.bbox(), pya.Vector(um(width + gap), 0),
                           pya.Vector(0, um(height + gap)), None, parts, pya.Vector(um(gap), um(gap)), unfilled)
        remaining = parts + unfilled
    settle(holder, cells, layer, min(gap for _, _, gap in tiles))
print('gds_fill: fill placed, %.0f s' % (time.time() - started))


# density, as the kit's deck measures it, from areas on a grid of pixels
class Pixels(pya.TileOutputReceiver):
    def __init__(self, shape):
        self.area = np.zeros(shape)

    def put(self, ix, iy, tile, value, scale, clip):
        self.area[iy, ix] = value


columns, rows = math.ceil(die.width() * dbu / PIXEL), math.ceil(die.height() * dbu / PIXEL)


def pixels(counted, slits):
    tiles = pya.TilingProcessor()
    tiles.dbu, tiles.threads = dbu, threads
    tiles.tile_size(PIXEL, PIXEL)
    tiles.tile_origin(die.left * dbu, die.bottom * dbu)
    tiles.tiles(columns, rows)
    drawn, added, taken = [], [], []
    for layer, datatype in counted + slits:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            name = 'in%d_%d' % (layer, datatype)
            tiles.input(name, top.begin_shapes_rec(index))
            ((drawn if datatype != FILLER else added) if (layer, datatype) in counted else taken).append(name)
    # fill never touches drawn shapes, so its area adds up without a merge
    both, fill = Pixels((rows, columns)), Pixels((rows, columns))
    tiles.output('both', both)
    tiles.output('fill', fill)
    if drawn + added:
        tiles.queue('_output(both, ((%s%s) & _tile).merged.area * 1.0)'
                    % (' + '.join(drawn + added), ''.join(' - ' + name for name in taken)))
    if added:
        tiles.queue('_output(fill, (%s & _tile).area * 1.0)' % added[0])
    tiles.execute('density')
    return (both.area - fill.area) * dbu * dbu, both.area * dbu * dbu


def starts(length, size):
    if length <= size:
        return [0.0]
    found = [index * size / 2 for index in range(1 + int((length - size) // (size / 2)))]
    return found + ([length - size] if found[-1] + size < length else [])


def windows(area, size):
    width, height = die.width() * dbu, die.height() * dbu
    summed = np.zeros((rows + 1, columns + 1))
    summed[1:, 1:] = area.cumsum(0).cumsum(1)

    def below(x, y):
        column, row = min(x / PIXEL, columns), min(y / PIXEL, rows)
        left, bottom = min(int(column), columns - 1), min(int(row), rows - 1)
        dx, dy = column - left, row - bottom
        return ((1 - dx) * (1 - dy) * summed[bottom, left] + dx * (1 - dy) * summed[bottom, left + 1]
                + (1 - dx) * dy * summed[bottom + 1, left] + dx * dy * summed[bottom + 1, left + 1])

    found = []
    for x in starts(width, size):
        for y in starts(height, size):
            right, top_edge = min(x + size, width), min(y + size, height)
            inside = below(right, top_edge) - below(x, top_edge) - below(right, y) + below(x, y)
            found.append(inside / ((right - x) * (top_edge - y)))
    return min(found), max(found)


def percent(value):
    return '%5.1f' % (100 * value)


die_area = die.area() * dbu * dbu
misses = []
print('gds_fill: %-10s %7s %7s %11s %15s %11s' % ('layer', 'before', 'after', 'limits', 'windows', 'limits'))
for name, counted, slits, low, high, window_low, window_high, window_size in DENSITY:
    before, after = pixels(counted, slits)
    overall = after.sum() / die_area
    limits = (rules[low], rules[high] if high else 1.0)
    line = '%-10s %6s%% %6s%% %5s-%3s%%' % (name, percent(before.sum() / die_area), percent(overall),
                                            percent(limits[0]).strip(), percent(limits[1]).strip())
    if not limits[0] <= overall <= limits[1]:
        misses.append('%s covers %.1f%% of the die' % (name, 100 * overall))
    if window_low:
        least, most = windows(after, rules[window_size])
        bounds = (rules[window_low], rules[window_high])
        line += ' %6s%% to %5s%% %5s-%3s%%' % (percent(least), percent(most), percent(bounds[0]).strip(), percent(bounds[1]).strip())
        if least < bounds[0] or most > bounds[1]:
            misses.append('%s covers %.1f%% to %.1f%% of its %g um windows' % (name, 100 * least, 100 * most, rules[window_size]))
    print('gds_fill: ' + line)
for text in misses:
    print('gds_fill: MISS ' + text)
if misses:
    fail('density not met, %s not written' % target)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(target, options)
print('gds_fill: wrote %s in %.0f s, %.1f GB at most' % (target, time.time() - started,
                                                      resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6))
