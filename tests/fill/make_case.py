import os
import random
import sys

import klayout.db as db

# a small chip: a few of the kit's I/O cells with bond pads on each side, a
# core half filled with standard cell rows, and straight wires on every metal
DIE, RING, CORNER, ROW, SITE = 1000.0, 140.0, 180.0, 3.78, 0.48
CELLS = ['sg13g2_inv_1', 'sg13g2_nand2_1', 'sg13g2_dfrbpq_1', 'sg13g2_buf_4', 'sg13g2_fill_2', 'sg13g2_decap_8',
         'sg13g2_a21oi_1', 'sg13g2_xor2_1']
SIDE = ['sg13g2_IOPadIn', 'sg13g2_Filler10000', 'sg13g2_IOPadVdd']
# layer, width, pitch, vertical
WIRES = [(10, 0.2, 2.4, True), (30, 0.2, 2.0, False), (50, 0.2, 4.8, True), (67, 0.2, 4.0, False),
         (126, 1.64, 20.0, True), (134, 10.0, 50.0, False)]

target = sys.argv[1]
platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'ihp-sg13g2', 'gds')
layout = db.Layout()
for name in ('sg13g2_stdcell.gds', 'sg13g2_io.gds', 'bondpad_70x70.gds'):
    layout.read(os.path.join(platform, name))
layout.delete_cell(layout.cell('sg12g2_Gallery').cell_index())
for cell in layout.top_cells():
    if cell.name not in CELLS + SIDE + ['sg13g2_Corner', 'bondpad_70x70']:
        cell.prune_cell()
top = layout.create_cell('fill_case')
top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, DIE, DIE))


def place(name, trans):
    top.insert(db.DCellInstArray(layout.cell(name).cell_index(), trans))


# pad ring, each side turned about the die centre
for turn in range(4):
    turned = db.DCplxTrans(DIE / 2, DIE / 2) * db.DCplxTrans(1, 90 * turn, False, 0, 0) * db.DCplxTrans(-DIE / 2, -DIE / 2)
    place('sg13g2_Corner', turned * db.DCplxTrans(RING, RING))
    x = RING + CORNER
    for name in SIDE:
        width = layout.cell(name).dbbox(layout.layer(189, 4)).width()
        place(name, turned * db.DCplxTrans(x, RING))
        if name != 'sg13g2_Filler10000':
            place('bondpad_70x70', turned * db.DCplxTrans(x + (width - 70) / 2, RING - 70))
        x += width

# standard cell rows
random.seed(7)
low, high = RING + CORNER, DIE - RING - CORNER
for row in range(int((high - low) / ROW / 2)):
    x, y = low, low + row * ROW
    while True:
        cell = layout.cell(random.choice(CELLS))
        width = round(cell.dbbox(layout.layer(189, 4)).width() / SITE) * SITE
        if x + width > high:
            break
        place(cell.name, db.DCplxTrans(1, 0, row % 2 == 1, x, y + ROW if row % 2 else y))
        x += width

# wires
for layer, width, pitch, vertical in WIRES:
    shapes = top.shapes(layout.layer(layer, 0))
    at = low + pitch / 2
    while at + width < high:
        shapes.insert(db.DBox(at, low, at + width, high) if vertical else db.DBox(low, at, high, at + width))
        at += pitch

layout.write(target)
