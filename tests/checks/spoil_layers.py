import argparse
import os
import shutil
import sys
import tempfile

import odb

# a copy of a routed database with one routed segment of one signal net moved
# from TopMetal1 to TopMetal2, for showing that scripts/check_layers fails on
# the full design; run with openroad -python
parser = argparse.ArgumentParser(prog='tests/checks/spoil_layers.py')
parser.add_argument('database', help='routed or final .odb')
parser.add_argument('spoiled', help='.odb to write')
parser.add_argument('--net', help='signal net to spoil (default: the first with a TopMetal1 segment)')
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()

work = tempfile.mkdtemp(prefix='spoil_layers.')
def_in = os.path.join(work, 'routed.def')
def_out = os.path.join(work, 'spoiled.def')
if not odb.write_def(block, def_in):
    print('spoil_layers: write_def failed')
    sys.exit(2)

# in the NETS section a routed segment reads "+ ROUTED LAYER ( x y ) ( x y )" or
# "NEW LAYER ( x y ) ( x y )"; move the first TopMetal1 segment of the chosen net
section = None
net = None
moved = None
with open(def_in) as source, open(def_out, 'w') as target:
    for number, line in enumerate(source, 1):
        words = line.split()
        if words[:1] == ['NETS']:
            section = 'NETS'
        elif words[:2] == ['END', 'NETS']:
            section = None
        elif section == 'NETS' and words[:1] == ['-']:
            net = words[1]
        if (moved is None and section == 'NETS' and net is not None and
                (args.net is None or net == args.net) and
                not net.startswith(('VDD', 'VSS', 'IOVDD', 'IOVSS'))):
            for marker in (['+', 'ROUTED', 'TopMetal1'], ['NEW', 'TopMetal1']):
                at = [k for k in range(len(words) - 2) if words[k:k + len(marker)] == marker]
                if at and words[at[0] + len(marker):][:1] == ['('] and words.count('(') >= 2 and 'TopVia' not in line:
                    line = line.replace('TopMetal1', 'TopMetal2', 1)
                    moved = (net, number, line.strip())
                    break
        target.write(line)
if moved is None:
    print('spoil_layers: no TopMetal1 segment found to move')
    sys.exit(2)
print('spoil_layers: net %s, DEF line %d now reads: %s' % moved)

# the same libraries, the spoiled block
odb.dbChip.destroy(db.getChip())
chip = odb.read_def(db.getTech(), def_out)
if chip is None:
    print('spoil_layers: read_def failed')
    sys.exit(2)
odb.write_db(db, args.spoiled)
shutil.rmtree(work)
print('spoil_layers: wrote %s' % args.spoiled)
