import argparse
import collections
import os
import sys

import odb

parser = argparse.ArgumentParser(prog='scripts/check_lvs_netlist')
parser.add_argument('netlist', help='CDL or SPICE netlist')
parser.add_argument('database', help='the .odb it was written from')
args = parser.parse_args()

for path in (args.netlist, args.database):
    if not os.path.isfile(path):
        print('check_lvs_netlist: FAILED, no file at %s' % path)
        sys.exit(2)
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
top = block.getName()
ports = [bterm.getName() for bterm in block.getBTerms()]
masters = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}

# cards with their continuation lines joined
cards = []
with open(args.netlist) as netlist:
    for line in netlist:
        line = line.rstrip('\n')
        if line.startswith('+') and cards:
            cards[-1] += ' ' + line[1:]
        elif line.strip() and not line.startswith('*'):
            cards.append(line)

misses = []


def differ(what, names, limit=10):
    names = sorted(names)
    for name in names[:limit]:
        misses.append('%s %s' % (what, name))
    if len(names) > limit:
        misses.append('%s %d more' % (what, len(names) - limit))


netlist_ports = None
instances = []
inside = False
ended = False
for card in cards:
    words = card.split()
    if words[0].lower() == '.subckt' and len(words) > 1 and words[1] == top:
        netlist_ports = [word for word in words[2:] if '=' not in word]
        inside = True
    elif inside and words[0].lower() == '.ends':
        inside = False
        ended = True
    elif inside and words[0][0] in 'Xx':
        cells = [word for word in words[1:] if '=' not in word]
        instances.append((words[0][1:], cells[-1] if cells else ''))

if netlist_ports is None:
    print('check_lvs_netlist: FAILED, %s has no subcircuit %s' % (args.netlist, top))
    sys.exit(1)
if not ended:
    misses.append('subcircuit %s has no .ENDS, the netlist is cut short' % top)

differ('port missing from the netlist:', set(ports) - set(netlist_ports))
differ('port not in the database:', set(netlist_ports) - set(ports))
differ('port more than once:', [name for name, count in collections.Counter(netlist_ports).items() if count > 1])

found = dict(instances)
differ('instance missing from the netlist:', set(masters) - set(found))
differ('instance not in the database:', set(found) - set(masters))
differ('instance more than once:', [name for name, count in collections.Counter(name for name, _ in instances).items() if count > 1])
differ('instance of another master:', ['%s (%s, database %s)' % (name, found[name], masters[name])
                                       for name in set(found) & set(masters) if found[name] != masters[name]])

for miss in misses:
    print('MISS  ' + miss)
summary = '%d instances and %d ports of %s' % (len(instances), len(netlist_ports), top)
if misses:
    print('check_lvs_netlist: FAILED, %s, the database has %d and %d' % (summary, len(masters), len(ports)))
    sys.exit(1)
print('check_lvs_netlist: passed, %s as in the database' % summary)
