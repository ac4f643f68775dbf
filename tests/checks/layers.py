import os
import sys

import odb

# small routed databases for scripts/check_layers, one for each case
out = os.environ['CHECKS_OUT']
platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'ihp-sg13g2', 'lef')
case = sys.argv[1]


def build(case):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(platform, 'sg13g2_tech.lef'))
    odb.read_lef(db, os.path.join(platform, 'bondpad_70x70.lef'))
    tech = db.getTech()
    chip = odb.dbChip.create(db, tech)
    block = odb.dbBlock.create(chip, 'layers')
    block.setDieArea(odb.Rect(0, 0, 400000, 400000))
    dbu = block.getDbUnitsPerMicron()
    layer = {name: tech.findLayer(name) for name in ('Metal5', 'TopMetal1', 'TopMetal2')}
    top_via1 = tech.findVia('TopVia1EWNS')
    top_via2 = tech.findVia('TopVia2EWNS')

    # supply strap on TopMetal2, fed from TopMetal1
    vdd = odb.dbNet.create(block, 'VDD')
    vdd.setSigType('POWER')
    vdd.setSpecial()
    strap = odb.dbSWire.create(vdd, 'ROUTED')
    if case != 'no_supply':
        odb.dbSBox.create(strap, layer['TopMetal2'], 10 * dbu, 300 * dbu, 390 * dbu, 310 * dbu, 'STRIPE')
        odb.dbSBox.create(strap, top_via2, 20 * dbu, 305 * dbu, 'STRIPE')
    odb.dbSBox.create(strap, layer['TopMetal1'], 15 * dbu, 10 * dbu, 25 * dbu, 390 * dbu, 'STRIPE')

    # a signal up to TopMetal1 and down again
    data = odb.dbNet.create(block, 'data')
    if case != 'unrouted':
        wire = odb.dbWire.create(data)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(layer['Metal5'], 'ROUTED')
        encoder.addPoint(50 * dbu, 50 * dbu)
        encoder.addTechVia(top_via1)
        encoder.addPoint(50 * dbu, 150 * dbu)
        encoder.end()

    # the same run of wire one layer up
    if case == 'signal_wire':
        moved = odb.dbNet.create(block, 'moved')
        wire = odb.dbWire.create(moved)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(layer['TopMetal2'], 'ROUTED')
        encoder.addPoint(120 * dbu, 50 * dbu)
        encoder.addPoint(120 * dbu, 150 * dbu)
        encoder.end()

    # a via stack onto TopMetal2 and nothing more
    if case == 'signal_via':
        stack = odb.dbNet.create(block, 'stack')
        wire = odb.dbWire.create(stack)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(layer['TopMetal1'], 'ROUTED')
        encoder.addPoint(80 * dbu, 80 * dbu)
        encoder.addPoint(80 * dbu, 90 * dbu)
        encoder.addTechVia(top_via2)
        encoder.end()

    # a clock strap drawn as a special wire
    if case == 'clock_strap':
        clock = odb.dbNet.create(block, 'clk')
        clock.setSigType('CLOCK')
        strap = odb.dbSWire.create(clock, 'ROUTED')
        odb.dbSBox.create(strap, layer['TopMetal2'], 10 * dbu, 200 * dbu, 390 * dbu, 205 * dbu, 'STRIPE')

    # a port on the bond pad, or beside it
    pad_net = odb.dbNet.create(block, 'rx_data_0')
    pad = odb.dbInst.create(block, db.findMaster('bondpad_70x70'), 'u_bondpad')
    pad.setLocation(300 * dbu, 100 * dbu)
    pad.setPlacementStatus('FIRM')
    pad.findITerm('pad').connect(pad_net)
    port = odb.dbBTerm.create(pad_net, 'rx_data_0')
    port.setIoType('INPUT')
    pin = odb.dbBPin.create(port)
    x = 200 if case == 'port_off_pad' else 300
    odb.dbBox.create(pin, layer['TopMetal2'], x * dbu, 100 * dbu, (x + 70) * dbu, 170 * dbu)
    pin.setPlacementStatus('FIRM')

    odb.write_db(db, os.path.join(out, 'layers_%s.odb' % case))


build(case)
