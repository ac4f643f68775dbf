import argparse
import math
import os
import re
import sys
from collections import defaultdict

import numpy as np
import odb

HEADER = ['Node0 Layer', 'Node0 X location', 'Node0 Y location',
          'Node1 Layer', 'Node1 X location', 'Node1 Y location', 'Current']
STRIDE = 1 << 24
SHOWN = 20

parser = argparse.ArgumentParser(prog='scripts/check_em')
parser.add_argument('ir', help='folder of the ir check, holding NET.current.csv')
parser.add_argument('database', help='the .odb that the ir check read')
parser.add_argument('lef', help='technology LEF')
parser.add_argument('--nets', default='VDD,VSS')
parser.add_argument('--margin', type=float, default=1.25)
parser.add_argument('--fraction', type=float, default=0.6)
args = parser.parse_args()
errors = []


def error(text):
    errors.append(text)


def give_up():
    for text in errors[:SHOWN]:
        print('ERROR ' + text)
    if len(errors) > SHOWN:
        print('ERROR ... and %d more' % (len(errors) - SHOWN))
    print('check_em: FAILED, %d input errors' % len(errors))
    sys.exit(2)


# DCCURRENTDENSITY of the LEF
def read_limits(path):
    text = re.sub(r'#[^\n]*', '', open(path).read())
    limits = {}
    for name, body in re.findall(r'^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b', text, re.M | re.S):
        kind = re.search(r'\bTYPE\s+(\w+)\s*;', body)
        if not kind or kind.group(1) not in ('ROUTING', 'CUT'):
            continue
        found = re.findall(r'\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);', body)
        if not found:
            continue
        try:
            limits[name] = float(found[0])
        except ValueError:
            error('%s: DCCURRENTDENSITY of %s is not a single value: %s' % (path, name, found[0].strip()))
    return limits


if not os.path.isfile(args.lef):
    error('no technology LEF at %s' % args.lef)
    give_up()
limits = read_limits(args.lef)
if not limits:
    error('%s gives no DCCURRENTDENSITY' % args.lef)
    give_up()

# database and layer stack
if not os.path.isfile(args.database):
    error('no database at %s' % args.database)
    give_up()
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
stack = [layer for layer in tech.getLayers() if layer.getType() in ('ROUTING', 'CUT')]
routing = {layer.getName(): layer for layer in stack if layer.getRoutingLevel() > 0}
cut_between = {}
for index, layer in enumerate(stack[1:-1], 1):
    below, above = stack[index - 1], stack[index + 1]
    if layer.getType() == 'CUT' and below.getRoutingLevel() and above.getRoutingLevel():
        cut_between[below.getName(), above.getName()] = layer.getName()

# PSM merges the nodes of a shape that lie within half its node pitch, which
# is ten routing pitches but at most 10 um, so a row's end can sit that far
# from the cut it stands for
reach = {name: min(10 * dbu, 10 * max(1, layer.getPitch())) // 2 for name, layer in routing.items()}

via_masters = {}


def via_shapes(box, rects):
    via = box.getTechVia() or box.getBlockVia()
    key = via.getName(), box.getTechVia() is not None
    if key not in via_masters:
        metal = []
        cuts = 0
        cut_layer = None
        for shape in via.getBoxes():
            layer = shape.getTechLayer()
            if layer.getRoutingLevel() > 0:
                metal.append((layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                cuts += 1
                cut_layer = layer.getName()
        via_masters[key] = metal, cut_layer, cuts
    metal, cut_layer, cuts = via_masters[key]
    x, y = box.getViaXY()
    for layer, x0, y0, x1, y1 in metal:
        rects[layer].append((x0 + x, y0 + y, x1 + x, y1 + y))
    return cut_layer, cuts


# the net's shapes, from which PSM builds its grid
def supply_shapes(net):
    rects = defaultdict(list)
    vias = defaultdict(list)
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                cut_layer, cuts = via_shapes(box, rects)
                vias[cut_layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), cuts))
            elif box.getDirection() == odb.dbSBox.OCTILINEAR:
                error('%s: 45-degree wire on %s at (%.3f %.3f) is not supported'
                      % (net.getName(), box.getTechLayer().getName(), box.xMin() / dbu, box.yMin() / dbu))
            elif box.getTechLayer().getRoutingLevel() > 0:
                rects[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # the ir check turns the ports into wires and feeds the net there
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if box.isVia():
                    via_shapes(box, rects)
                elif box.getTechLayer().getRoutingLevel() > 0:
                    rects[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    for term in net.getITerms():
        if not term.getInst().isPlaced():
            continue
        for layer, rect in term.getGeometries():
            if layer.getRoutingLevel() > 0:
                rects[layer.getName()].append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    rects = {name: np.array(found, dtype=np.int64).reshape(-1, 4) for name, found in rects.items()}
    vias = {name: np.array(found, dtype=np.int64).reshape(-1, 5) for name, found in vias.items()}
    return rects, vias


# boxes indexed by grid cell
class Grid:
    def __init__(self, boxes, cell):
        self.boxes = boxes
        self.cell = cell
        low_x, low_y = boxes[:, 0] // cell, boxes[:, 1] // cell
        span_x = boxes[:, 2] // cell - low_x + 1
        span_y = boxes[:, 3] // cell - low_y + 1
        count = span_x * span_y
        owner = np.repeat(np.arange(len(boxes)), count)
        step = np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
        keys = (low_x[owner] + step % span_x[owner]) * STRIDE + low_y[owner] + step // span_x[owner]
        order = np.argsort(keys, kind='stable')
        self.keys = keys[order]
        self.owner = owner[order]

    def pairs(self, x, y):
        keys = (x // self.cell) * STRIDE + y // self.cell
        start = np.searchsorted(self.keys, keys, 'left')
        count = np.searchsorted(self.keys, keys, 'right') - start
        point = np.repeat(np.arange(len(x)), count)
        step = np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
        return point, self.owner[np.repeat(start, count) + step]

    def around(self, x0, y0, x1, y1):
        found = set()
        for cell_x in range(min(x0, x1) // self.cell, max(x0, x1) // self.cell + 1):
            for cell_y in range(min(y0, y1) // self.cell, max(y0, y1) // self.cell + 1):
                key = cell_x * STRIDE + cell_y
                start = np.searchsorted(self.keys, key, 'left')
                end = np.searchsorted(self.keys, key, 'right')
                found.update(self.owner[start:end].tolist())
        return found


# a segment that no single shape holds is cut where it enters or leaves a
# shape. Each piece takes the widest shape over it, and the segment takes its
# narrowest piece.
def pieced_width(segment, boxes, candidates, along_x):
    x0, y0, x1, y1 = segment
    spans = []
    for index in candidates:
        left, bottom, right, top = boxes[index].tolist()
        low, high = 0.0, 1.0
        for start, delta, near, far in ((x0, x1 - x0, left, right), (y0, y1 - y0, bottom, top)):
            if delta == 0:
                if start < near or start > far:
                    low, high = 1.0, 0.0
                continue
            enter, leave = (near - start) / delta, (far - start) / delta
            if enter > leave:
                enter, leave = leave, enter
            low, high = max(low, enter), min(high, leave)
        if low <= high:
            spans.append((low, high, (top - bottom) if along_x else (right - left)))
    marks = sorted({0.0, 1.0} | {value for span in spans for value in span[:2]})
    width = None
    for start, end in zip(marks, marks[1:]):
        if end <= start:
            continue
        middle = (start + end) / 2
        widest = max((size for low, high, size in spans if low <= middle <= high), default=None)
        if widest is None:
            return None
        width = widest if width is None else min(width, widest)
    return width


class Unions:
    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def read_rows(path, net):
    if not os.path.isfile(path):
        error('%s: no current file for %s' % (path, net))
        return None
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split(',') != HEADER:
        error('%s: not a current file of PSM' % path)
        return None
    if len(lines) == 1:
        error('%s: no rows' % path)
        return None
    fields = [line.split(',') for line in lines[1:]]
    try:
        if {len(row) for row in fields} != {7}:
            raise ValueError
        table = np.array(fields)
        numbers = table[:, [1, 2, 4, 5, 6]].astype(float)
        if not np.isfinite(numbers).all() or (numbers[:, 4] < 0).any():
            raise ValueError
    except ValueError:
        for number, row in enumerate(fields, 2):
            try:
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)] if len(row) == 7 else []
            except ValueError:
                values = []
            if not values or not all(math.isfinite(value) for value in values) or values[4] < 0:
                error('%s:%d: unreadable row: %s' % (path, number, ','.join(row)))
        return None
    log = path[:-len('.current.csv')] + '.log'
    if os.path.isfile(log):
        stated = re.findall(r'Number of resistors\s*:\s*(\d+)', open(log).read())
        if stated and int(stated[-1]) != len(fields):
            error('%s: %d rows, but %s counts %s resistors' % (path, len(fields), log, stated[-1]))
    points = np.rint(numbers[:, :4] * dbu).astype(np.int64)
    return table[:, 0], table[:, 3], points, numbers[:, 4]


class Layer:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.rows = 0
        self.elements = 0
        self.worst = None

    def add(self, net, rows, ratio, where, current, size):
        self.rows += rows
        self.elements += len(ratio)
        index = int(np.argmax(ratio))
        if self.worst is None or ratio[index] > self.worst[0]:
            self.worst = float(ratio[index]), net, where[index] / dbu, float(current[index]), size[index]
        for index in np.nonzero(ratio > 1)[0].tolist():
            misses.append('%s %s %s (%.4f %.4f)-(%.4f %.4f): %.3e A %s %s, ratio %.3f'
                          % (net, self.name, self.kind, *(where[index] / dbu).tolist(), current[index],
                             'in' if self.kind == 'wire' else 'over', self.size(size[index]), ratio[index]))

    def size(self, value):
        return '%.3f um' % (value / dbu) if self.kind == 'wire' else '%d cuts' % value


def check_wires(net, layer, boxes, segments, current):
    along_x = np.abs(segments[:, 2] - segments[:, 0]) > np.abs(segments[:, 3] - segments[:, 1])
    width = np.zeros(len(segments), dtype=np.int64)
    grid = None
    if len(boxes):
        grid = Grid(boxes, 5 * max(1, routing[layer].getPitch()))
        point, box = grid.pairs(segments[:, 0], segments[:, 1])
        inside = np.ones(len(point), dtype=bool)
        for axis in (0, 1):
            for end in (axis, axis + 2):
                inside &= boxes[box, axis] <= segments[point, end]
                inside &= segments[point, end] <= boxes[box, axis + 2]
        point, box = point[inside], box[inside]
        size = np.where(along_x[point], boxes[box, 3] - boxes[box, 1], boxes[box, 2] - boxes[box, 0])
        np.maximum.at(width, point, size)
    for index in np.nonzero(width == 0)[0].tolist():
        segment = segments[index].tolist()
        found = grid and pieced_width(segment, boxes, grid.around(*segment), bool(along_x[index]))
        if not found:
            error('%s %s: segment (%.4f %.4f)-(%.4f %.4f) lies on no supply shape'
                  % (net, layer, *(segments[index] / dbu).tolist()))
            continue
        width[index] = found
    allowed = args.fraction * limits[layer] * 1e-3 * np.maximum(width, 1) / dbu
    if layer not in results:
        results[layer] = Layer(layer, 'wire')
    results[layer].add(net, len(segments), args.margin * current / allowed, segments, current, width)


# a via row stands for the cuts whose nodes PSM merged, anything from one cut
# to a whole array, so the rows at an array are added up and held against all
# of its cuts. Arrays close enough to share a row are taken as one.
def check_vias(net, cut_layer, arrays, lower, upper, ends, current):
    owners = [[] for _ in current]
    if len(arrays):
        spread = max(reach[lower], reach[upper])
        grid = Grid(arrays[:, :4] + np.array([-spread, -spread, spread, spread]), 2 * spread)
        point, array = grid.pairs(ends[:, 0], ends[:, 1])
        near = np.ones(len(point), dtype=bool)
        for offset, distance in ((0, reach[lower]), (2, reach[upper])):
            for axis in (0, 1):
                near &= arrays[array, axis] - distance <= ends[point, offset + axis]
                near &= ends[point, offset + axis] <= arrays[array, axis + 2] + distance
        for row, found in zip(point[near].tolist(), array[near].tolist()):
            owners[row].append(found)
    unions = Unions(len(arrays))
    for row, found in enumerate(owners):
        if not found:
            error('%s %s: via row (%.4f %.4f)-(%.4f %.4f) lies at no array of %s'
                  % (net, cut_layer, *(ends[row] / dbu).tolist(), cut_layer))
            continue
        for other in found[1:]:
            unions.join(found[0], other)
    if not len(arrays):
        return
    roots = np.array([unions.find(index) for index in range(len(arrays))], dtype=np.int64)
    owner = np.array([roots[found[0]] if found else -1 for found in owners], dtype=np.int64)
    matched = owner >= 0
    total = np.zeros(len(arrays))
    np.add.at(total, owner[matched], current[matched])
    rows_at = np.bincount(owner[matched], minlength=len(arrays))
    cuts = np.bincount(roots, weights=arrays[:, 4], minlength=len(arrays)).astype(np.int64)
    used = np.nonzero(rows_at)[0]
    if not len(used):
        return
    for site in used[cuts[used] == 0].tolist():
        error('%s %s: the array at (%.4f %.4f) has no cuts' % (net, cut_layer, *(arrays[site, :2] / dbu).tolist()))
    allowed = args.fraction * limits[cut_layer] * 1e-3 * cuts[used]
    if cut_layer not in results:
        results[cut_layer] = Layer(cut_layer, 'via')
    results[cut_layer].add(net, len(current), args.margin * total[used] / allowed,
                           arrays[used, :4], total[used], cuts[used])


# every row of each net
nets = [name for name in args.nets.split(',') if name]
results = {}
misses = []
rows_read = 0
for net_name in nets:
    net = block.findNet(net_name)
    if net is None:
        error('%s: no net %s' % (args.database, net_name))
        continue
    rects, vias = supply_shapes(net)
    rows = read_rows(os.path.join(args.ir, net_name + '.current.csv'), net_name)
    if rows is None:
        continue
    layers0, layers1, points, currents = rows
    rows_read += len(currents)

    pairs = sorted(set(zip(layers0.tolist(), layers1.tolist())))
    for first, second in pairs:
        chosen = (layers0 == first) & (layers1 == second)
        if first not in routing or second not in routing:
            error('%s: %d rows on %s and %s, which are not both routing layers of the database'
                  % (net_name, chosen.sum(), first, second))
        elif first == second:
            if first not in limits:
                error('%s: the LEF gives %s no DCCURRENTDENSITY' % (net_name, first))
                continue
            boxes = rects.get(first, np.zeros((0, 4), dtype=np.int64))
            check_wires(net_name, first, boxes, points[chosen], currents[chosen])
        else:
            lower, upper = (first, second) if (first, second) in cut_between else (second, first)
            cut_layer = cut_between.get((lower, upper))
            if cut_layer is None:
                error('%s: %d rows join %s and %s, which no cut layer joins' % (net_name, chosen.sum(), first, second))
                continue
            if cut_layer not in limits:
                error('%s: the LEF gives %s no DCCURRENTDENSITY' % (net_name, cut_layer))
                continue
            ends = points[chosen] if first == lower else points[chosen][:, [2, 3, 0, 1]]
            arrays = vias.get(cut_layer, np.zeros((0, 5), dtype=np.int64))
            check_vias(net_name, cut_layer, arrays, lower, upper, ends, currents[chosen])

if errors:
    give_up()

# report
print('%-10s %-5s %-12s %9s %9s %7s  %-4s %-38s %11s %12s'
      % ('layer', 'kind', 'limit', 'rows', 'elements', 'worst', 'net', 'at (um)', 'current (A)', 'width, cuts'))
for name in [layer.getName() for layer in stack]:
    if name in results:
        layer = results[name]
        ratio, net_name, where, current, size = layer.worst
        limit = '%g mA/%s' % (limits[name], 'um' if layer.kind == 'wire' else 'cut')
        print('%-10s %-5s %-12s %9d %9d %7.3f  %-4s %-38s %11.3e %12s'
              % (name, layer.kind, limit, layer.rows, layer.elements, ratio, net_name,
                 '(%.3f %.3f)-(%.3f %.3f)' % tuple(where), current, layer.size(size)))
for text in misses:
    print('MISS  ' + text)
worst = max(results.values(), key=lambda layer: layer.worst[0])
wires = sum(layer.elements for layer in results.values() if layer.kind == 'wire')
arrays = sum(layer.elements for layer in results.values() if layer.kind == 'via')
print('check_em: %s, %d rows of %s as %d wire segments and %d via arrays, %.2f x current against %.0f%% '
      'of DCCURRENTDENSITY, worst %.3f on %s, %d over the limit'
      % ('FAILED' if misses else 'passed', rows_read, ' '.join(nets), wires, arrays, args.margin,
         100 * args.fraction, worst.worst[0], worst.name, len(misses)))
sys.exit(1 if misses else 0)
