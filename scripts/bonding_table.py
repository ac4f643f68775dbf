import argparse
import csv
import os
import re
import sys

COLUMNS = ['pad', 'side', 'signal', 'instance', 'cell', 'x_um', 'y_um', 'direction', 'drive', 'supply']
SIDES = ['south', 'east', 'north', 'west']
SUPPLIES = {'VDD': ('power', 'core'), 'VSS': ('ground', 'core'), 'IOVDD': ('power', 'I/O'), 'IOVSS': ('ground', 'I/O')}

# the pad ring as specified
EXPECTED_SIDES = {'south': 22, 'east': 15, 'north': 14, 'west': 13}
EXPECTED_SUPPLIES = {'VDD': 6, 'VSS': 6, 'IOVDD': 4, 'IOVSS': 4}
EXPECTED_TOTAL = 64
INPUT_CELL = 'sg13g2_IOPadIn'
OUTPUT_CELL = 'sg13g2_IOPadOut16mA'

parser = argparse.ArgumentParser(prog='scripts/bonding_table')
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument('database', nargs='?', help='final .odb')
source.add_argument('--pads', help='a pad list in the format that --csv writes, instead of a database')
parser.add_argument('--csv', help='write the table as CSV')
parser.add_argument('--rst', help='write the table as an RST csv-table to include')
args = parser.parse_args()


def give_up(text):
    print('bonding_table: FAILED, %s' % text)
    sys.exit(2)


def side_of(x, y, width, height):
    distances = {'south': y, 'north': height - y, 'west': x, 'east': width - x}
    return min(distances, key=distances.get)


def read_database(path):
    # odb is needed for a database alone, so a pad list can be checked under plain Python
    import odb

    if not os.path.isfile(path):
        give_up('no database at %s' % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # bond pads and the pad cells they sit on
    bond_pads = {}
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isCover() and master.getName().startswith('bondpad'):
            bond_pads[inst.getName()] = inst
        elif master.getType() in ('PAD_INPUT', 'PAD_OUTPUT', 'PAD_INOUT', 'PAD_POWER'):
            cells.append(inst)

    pads = []
    problems = []
    for inst in cells:
        master = inst.getMaster()
        bond = bond_pads.pop('IO_BOND_' + inst.getName(), None)
        if bond is None:
            problems.append('%s (%s) has no bond pad' % (inst.getName(), master.getName()))
            continue
        nets = {term.getNet().getName() for term in bond.getITerms() if term.getNet()}
        if len(nets) != 1:
            problems.append('bond pad of %s is on %d nets' % (inst.getName(), len(nets)))
            continue
        net = block.findNet(nets.pop())
        ports = net.getBTerms()
        signal = ports[0].getName() if len(ports) == 1 and net.getSigType() == 'SIGNAL' else net.getName()
        if master.getType() == 'PAD_POWER':
            if signal not in SUPPLIES:
                problems.append('supply pad %s is on %s' % (inst.getName(), signal))
                continue
            direction, supply = SUPPLIES[signal]
        else:
            direction, supply = master.getType()[4:].lower(), 'I/O'
        drive = re.search(r'(\d+)mA', master.getName())
        box = bond.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        pads.append({
            'side': side_of(x, y, die.xMax() / dbu, die.yMax() / dbu),
            'signal': signal,
            'instance': inst.getName(),
            'cell': master.getName(),
            'x_um': '%.1f' % x,
            'y_um': '%.1f' % y,
            'direction': direction,
            'drive': '%s mA' % drive.group(1) if drive else '',
            'supply': supply,
        })
    for name in sorted(bond_pads):
        problems.append('bond pad %s sits on no pad cell' % name)
    if problems:
        for text in problems:
            print('ERROR ' + text)
        give_up('%d pads could not be read from %s' % (len(problems), path))
    return pads


def read_pads(path):
    if not os.path.isfile(path):
        give_up('no pad list at %s' % path)
    with open(path) as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith('#')))
    for number, row in enumerate(rows, 1):
        if None in row or None in row.values() or set(row) != set(COLUMNS):
            give_up('%s: row %d does not have the columns %s' % (path, number, ','.join(COLUMNS)))
        if row['side'] not in SIDES:
            give_up('%s: row %d has no side of the die: %s' % (path, number, row['side']))
        try:
            float(row['x_um']), float(row['y_um'])
        except ValueError:
            give_up('%s: row %d has no position' % (path, number))
    return rows


# counter-clockwise from the south-west corner
def number(pads):
    def along(pad):
        x, y = float(pad['x_um']), float(pad['y_um'])
        return SIDES.index(pad['side']), {'south': x, 'east': y, 'north': -x, 'west': -y}[pad['side']]
    pads.sort(key=along)
    for index, pad in enumerate(pads, 1):
        pad['pad'] = str(index)


def count_misses(pads):
    misses = []
    if len(pads) != EXPECTED_TOTAL:
        misses.append('%d pads, %d expected' % (len(pads), EXPECTED_TOTAL))
    for side, expected in EXPECTED_SIDES.items():
        found = sum(pad['side'] == side for pad in pads)
        if found != expected:
            misses.append('%s side has %d pads, %d expected' % (side, found, expected))
    for supply, expected in EXPECTED_SUPPLIES.items():
        found = sum(pad['signal'] == supply for pad in pads)
        if found != expected:
            misses.append('%d %s pads, %d expected' % (found, supply, expected))
    for pad in pads:
        expected = {'input': INPUT_CELL, 'output': OUTPUT_CELL}.get(pad['direction'])
        if expected and pad['cell'] != expected:
            misses.append('%s is an %s on %s, not on %s' % (pad['signal'], pad['direction'], pad['cell'], expected))
    return misses


def write_csv(path, pads, origin):
    with open(path, 'w', newline='') as stream:
        stream.write('# generated by scripts/bonding_table from %s, not to be edited\n' % origin)
        writer = csv.DictWriter(stream, COLUMNS, lineterminator='\n')
        writer.writeheader()
        writer.writerows(pads)


def write_rst(path, pads, origin):
    headings = ['pad', 'side', 'signal', 'pad cell', 'x (um)', 'y (um)', 'direction', 'drive', 'supply']
    keys = ['pad', 'side', 'signal', 'cell', 'x_um', 'y_um', 'direction', 'drive', 'supply']
    lines = ['.. generated by scripts/bonding_table from %s, not to be edited' % origin, '',
             '.. csv-table::', '   :header: %s' % ', '.join(headings), '   :widths: auto', '']
    lines.extend('   ' + ', '.join(pad[key] for key in keys) for pad in pads)
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


if args.pads:
    pads = read_pads(args.pads)
    origin = os.path.basename(args.pads)
else:
    pads = read_database(args.database)
    origin = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(args.database))),
                          os.path.basename(args.database))
number(pads)

misses = count_misses(pads)
for text in misses:
    print('MISS  ' + text)
if misses:
    print('bonding_table: FAILED, %d misses against the pad ring, no table written' % len(misses))
    sys.exit(1)

if args.csv:
    write_csv(args.csv, pads, origin)
if args.rst:
    write_rst(args.rst, pads, origin)
sides = ', '.join('%s %d' % (side, sum(pad['side'] == side for pad in pads)) for side in SIDES)
supplies = ', '.join('%s %d' % (name, sum(pad['signal'] == name for pad in pads)) for name in SUPPLIES)
print('bonding_table: passed, %d pads (%s), supply pads %s' % (len(pads), sides, supplies))
