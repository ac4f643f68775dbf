import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser(prog='scripts/check_layers')
parser.add_argument('database', help='routed or final .odb')
parser.add_argument('--supply-only', nargs='+', default=['TopVia2', 'TopMetal2'], metavar='LAYER',
                    help='layers that carry supply nets alone')
parser.add_argument('--pad-master', default='bondpad_70x70',
                    help='bond pad cell whose own pins may carry a signal')
args = parser.parse_args()

if not os.path.isfile(args.database):
    print('check_layers: FAILED, no database at %s' % args.database)
    sys.exit(2)
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()

known = set(layer.getName() for layer in tech.getLayers())
unknown = [name for name in args.supply_only if name not in known]
if unknown:
    print('check_layers: FAILED, the technology has no layer %s' % ', '.join(unknown))
    sys.exit(2)
supply_only = set(args.supply_only)
supply_types = ('POWER', 'GROUND')


def via_layers(via):
    names = set()
    for layer in (via.getBottomLayer(), via.getTopLayer()):
        if layer is not None:
            names.add(layer.getName())
    for box in via.getBoxes():
        if box.getTechLayer() is not None:
            names.add(box.getTechLayer().getName())
    return names


def um(value):
    return value / dbu


# every layer that a net's routing and special wiring touches, with one place for each
def net_layers(net):
    found = {}
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        x = y = 0
        layer = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
                layer = decoder.getLayer().getName()
                if op == odb.dbWireDecoder.RECT:
                    found.setdefault(layer, ('wire', x, y))
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
                x, y = point[0], point[1]
                if layer is not None:
                    found.setdefault(layer, ('wire', x, y))
            elif op == odb.dbWireDecoder.VIA:
                for name in via_layers(decoder.getVia()):
                    found.setdefault(name, ('via %s' % decoder.getVia().getName(), x, y))
                layer = decoder.getLayer().getName()
            elif op == odb.dbWireDecoder.TECH_VIA:
                for name in via_layers(decoder.getTechVia()):
                    found.setdefault(name, ('via %s' % decoder.getTechVia().getName(), x, y))
                layer = decoder.getLayer().getName()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() if box.getTechVia() is not None else box.getBlockVia()
                names = via_layers(via)
                kind = 'special via %s' % via.getName()
            else:
                names = [box.getTechLayer().getName()]
                kind = 'special wire'
            for name in names:
                found.setdefault(name, (kind, box.xMin(), box.yMin()))
    return found


pads = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == args.pad_master:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                pads.setdefault(iterm.getNet().getName(), []).append(inst.getBBox())

misses = []
signal_nets = 0
routed_signal_nets = 0
supply_shapes = 0
for net in block.getNets():
    layers = net_layers(net)
    if net.getSigType() in supply_types:
        supply_shapes += len(supply_only & set(layers))
        continue
    signal_nets += 1
    if layers:
        routed_signal_nets += 1
    for name in sorted(supply_only & set(layers)):
        kind, x, y = layers[name]
        misses.append('%s net %s has a %s on %s at (%.3f, %.3f)'
                      % (net.getSigType().lower(), net.getName(), kind, name, um(x), um(y)))

    # a port pin up there must be the bond pad's own pin
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in supply_only:
                    continue
                inside = any(pad.xMin() <= box.xMin() and box.xMax() <= pad.xMax()
                             and pad.yMin() <= box.yMin() and box.yMax() <= pad.yMax()
                             for pad in pads.get(net.getName(), []))
                if not inside:
                    misses.append('port %s has a pin on %s at (%.3f, %.3f) off its %s'
                                  % (bterm.getName(), layer.getName(), um(box.xMin()), um(box.yMin()),
                                     args.pad_master))

print('check_layers: %d signal and clock nets, %d of them routed; %d supply nets reach %s'
      % (signal_nets, routed_signal_nets,
         sum(1 for net in block.getNets() if net.getSigType() in supply_types
             and supply_only & set(net_layers(net))), ' or '.join(args.supply_only)))

# an unrouted or empty database proves nothing
if routed_signal_nets == 0:
    print('check_layers: FAILED, no signal net of %s is routed' % args.database)
    sys.exit(2)
if supply_shapes == 0:
    print('check_layers: FAILED, no supply net reaches %s, so the grid was not read' % ' or '.join(args.supply_only))
    sys.exit(2)

for miss in misses:
    print('MISS %s' % miss)
if misses:
    print('check_layers: FAILED, %d signal or clock shapes on %s' % (len(misses), ' or '.join(args.supply_only)))
    sys.exit(1)
print('check_layers: passed, %s carry supply nets alone' % ' and '.join(args.supply_only))
