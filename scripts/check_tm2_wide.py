# klayout -zz -r check_tm2_wide.py -rd input=GDS -rd output=GDS: the TopMetal2
# shapes (drawing, pin and fill) of the input's top cell, with the passivation
# openings and pad marks by which the kit's Magic rules tell bond pads, all
# flattened into one cell of the same name; run by scripts/check_tm2_wide
import sys

import pya

TOPMETAL2 = [(134, 0), (134, 2), (134, 22)]
# Passiv and dfpad
PAD_MARKS = [(9, 0), (41, 0)]
LAYERS = TOPMETAL2 + PAD_MARKS

source = pya.Layout()
source.read(input)
tops = source.top_cells()
if len(tops) != 1:
    print('check_tm2_wide: %d top cells in %s' % (len(tops), input))
    sys.exit(2)
top = tops[0]
flat = pya.Layout()
flat.dbu = source.dbu
cell = flat.create_cell(top.name)
counts = []
for layer, datatype in LAYERS:
    index = source.find_layer(layer, datatype)
    region = pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()
    cell.shapes(flat.layer(layer, datatype)).insert(region)
    counts.append('%d/%d %d' % (layer, datatype, region.count()))
if sum(int(text.split()[1]) for text in counts[:len(TOPMETAL2)]) == 0:
    print('check_tm2_wide: no TopMetal2 shape in %s' % input)
    sys.exit(2)
flat.write(output)
print('check_tm2_wide: top cell %s, shapes %s' % (top.name, ', '.join(counts)))
