import argparse
import csv
import fnmatch
import glob
import json
import os
import re
import sys
import tomllib

GROUPS = ['rx_*', 'sb_*', 'spi_*', 'scan_*']
BOND_PAD = 70.0
WORST_NODES = 10
SPOT_UM = 50.0
COMPARED_PS = 10.0


def fail(text):
    print('reports: FAILED, %s' % text)
    sys.exit(2)


def need(path):
    if not os.path.isfile(path):
        fail('no %s' % path)
    return path


def read_tsv(path):
    with open(need(path)) as stream:
        return list(csv.DictReader(stream, delimiter='\t'))


def slack(text):
    return None if text == '-' else float(text)


def signed(value, digits=3):
    return 'untimed' if value is None else '%+.*f' % (digits, value)


def table(rows, head):
    widths = [max(len(str(row[index])) for row in [head] + rows) for index in range(len(head))]
    lines = ['  '.join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [head] + rows]
    return lines


def group_of(port):
    base = re.sub(r'\[\d+\]$', '', port)
    for group in GROUPS:
        if fnmatch.fnmatch(base, group):
            return group
    return 'other'


# port delays as the timer held them: {port: {clock: [min, max]}}
def port_delays(path):
    delays = {}
    pattern = re.compile(r'^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(.+)\}\]')
    with open(need(path)) as stream:
        for line in stream:
            found = pattern.match(line)
            if not found:
                continue
            _, value, clock, flags, port = found.groups()
            entry = delays.setdefault(port, {}).setdefault(clock, [None, None])
            for index, flag in ((0, '-min'), (1, '-max')):
                if flag in flags or ('-min' not in flags and '-max' not in flags):
                    entry[index] = float(value)
    return delays


def budgets(paths):
    entries = []
    for path in paths:
        with open(need(path), 'rb') as stream:
            entries += tomllib.load(stream).get('timing', {}).get('port', [])
    return entries


def budget_of(entries, group, mode, direction):
    key = direction + '_ns'
    found = [entry[key] for entry in entries
             if key in entry and entry['name'] == group and mode in entry.get('modes', [mode])]
    return '%g / %g' % tuple(found[-1]) if found else ''


def timing(args):
    modes, corners = args.modes, args.corners
    figures = json.load(open(need(args.report)))['figures']
    entries = budgets(args.toml)
    runs = {}
    ports = []
    for mode in modes:
        for corner in corners:
            folder = os.path.join(args.timing, '%s.%s' % (mode, corner))
            checks = {row['check']: row for row in read_tsv(os.path.join(folder, 'slack.tsv'))}
            runs[mode, corner] = checks
            delays = port_delays(os.path.join(folder, 'effective.sdc'))
            for row in read_tsv(os.path.join(folder, 'ports.tsv')):
                ports.append(dict(row, mode=mode, corner=corner, group=group_of(row['port']),
                                  delays=delays.get(row['port'], {})))

    lines = ['Timing of %s' % args.database,
             "Each mode at each corner in its own OpenROAD session, with the corner's sign-off SPEF,",
             'propagated clocks and the 5% OCV derate of the SDC.', '']

    lines.append('Worst slack (WNS), total negative slack (TNS) and failing endpoints, in ns')
    rows = []
    for (mode, corner), checks in runs.items():
        row = [mode, corner]
        for check in ('setup', 'hold'):
            found = checks[check]
            reference = figures.get('%s_slack_%s_%s_ns' % (check, mode, corner))
            row += [signed(float(found['wns']), 4), '%.3f' % float(found['tns']), found['failing'],
                    signed(reference, 4) if reference is not None else 'none']
        rows.append(row)
    lines += table(rows, ['mode', 'corner', 'setup WNS', 'TNS', 'failing', 'sign-off',
                          'hold WNS', 'TNS', 'failing', 'sign-off'])
    lines.append('')

    lines.append('Worst path of each run (setup.rpt and hold.rpt hold five per path group)')
    rows = [[mode, corner, check, checks[check]['startpoint'], checks[check]['endpoint']]
            for (mode, corner), checks in runs.items() for check in ('setup', 'hold')]
    lines += table(rows, ['mode', 'corner', 'check', 'from', 'to'])
    lines.append('')

    # against the sign-off's own figures
    differences = []
    for (mode, corner), checks in runs.items():
        for check in ('setup', 'hold'):
            reference = figures.get('%s_slack_%s_%s_ns' % (check, mode, corner))
            if reference is None:
                differences.append('%s %s %s: report.json has no figure' % (mode, corner, check))
                continue
            apart = 1000 * (float(checks[check]['wns']) - reference)
            if abs(apart) > COMPARED_PS:
                differences.append('%s %s %s: %+.1f ps from the sign-off' % (mode, corner, check, apart))
    headline = {}
    for check, corner, name in (('setup', corners[0], 'setup_slack_ns'), ('hold', corners[-1], None)):
        found = {mode: float(runs[mode, corner][check]['wns']) for mode in modes}
        worst = min(found.values())
        keys = ['%s_slack_%s_%s_ns' % (check, mode, corner) for mode in modes]
        headline[check] = {'wns': worst, 'corner': corner,
                           'modes': [mode for mode in modes if found[mode] - worst < 0.0005],
                           'signoff': min(figures[key] for key in keys if key in figures)}
    for check in ('setup', 'hold'):
        found = headline[check]
        lines.append('%s WNS at %s %+.4f ns (%s), sign-off %+.4f ns, %.1f ps apart'
                     % (check.capitalize(), found['corner'], found['wns'], ', '.join(found['modes']),
                        found['signoff'], abs(1000 * (found['wns'] - found['signoff']))))
    if differences:
        lines += ['  ' + text for text in differences]
    else:
        lines.append('  every mode and corner within %g ps of the sign-off, setup and hold' % COMPARED_PS)
    lines.append('')

    # the sign-off's own reports of the same run, where it kept them
    alike = []
    unlike = []
    for mode, corner in runs:
        for name in ('setup.rpt', 'hold.rpt', 'effective.sdc'):
            theirs = os.path.join(os.path.dirname(args.report), 'timing', mode, corner, name)
            if not os.path.isfile(theirs):
                continue
            ours = os.path.join(args.timing, '%s.%s' % (mode, corner), name)
            (alike if open(ours, 'rb').read() == open(theirs, 'rb').read() else unlike).append(
                '%s.%s/%s' % (mode, corner, name))
    if unlike:
        lines.append('  differ from the sign-off\'s timing/MODE/CORNER: ' + ', '.join(unlike))
    if alike:
        lines.append('  %d of %d setup.rpt, hold.rpt and effective.sdc are byte for byte those of the sign-off'
                     % (len(alike), len(alike) + len(unlike)))
    else:
        lines.append("  the sign-off's own timing reports were not found beside report.json")
    lines.append('')

    # budgets at the pads
    lines.append('Port budgets at the pads, worst slack of each port group, in ns. Delay is min / max as the')
    lines.append('timer holds it from the SDC, budget the [[timing.port]] window of the sign-off configuration.')
    groups = []
    for mode in modes:
        for corner in corners:
            for group in GROUPS + ['other']:
                for direction in ('input', 'output'):
                    chosen = [port for port in ports if port['mode'] == mode and port['corner'] == corner
                              and port['group'] == group and port['direction'] == direction]
                    if not chosen:
                        continue
                    names = sorted({port['port'] for port in chosen})
                    windows = sorted({'%s %s' % ('/'.join('%g' % value if value is not None else '-'
                                                          for value in window), clock)
                                      for port in chosen for clock, window in port['delays'].items()})
                    entry = {'mode': mode, 'corner': corner, 'group': group, 'direction': direction,
                             'ports': len(names), 'delay': ', '.join(windows),
                             'budget': budget_of(entries, group, mode, direction)}
                    for check in ('setup', 'hold'):
                        timed = [port for port in chosen if port['check'] == check and slack(port['slack']) is not None]
                        worst = min(timed, key=lambda port: float(port['slack'])) if timed else None
                        entry[check] = float(worst['slack']) if worst else None
                        entry[check + '_port'] = worst['port'] if worst else ''
                        entry[check + '_untimed'] = len(names) - len(timed)
                    groups.append(entry)
    rows = [[entry['mode'], entry['corner'], entry['group'], entry['direction'], entry['ports'], entry['delay'],
             entry['budget'], signed(entry['setup']), entry['setup_port'], signed(entry['hold']),
             entry['hold_port'], entry['setup_untimed'] or '']
            for entry in groups]
    lines += table(rows, ['mode', 'corner', 'group', 'dir', 'ports', 'delay (SDC)', 'budget', 'setup',
                          'worst', 'hold', 'worst', 'untimed'])
    lines.append('')
    lines.append('Untimed ports are held constant by the case analysis of the mode (scan_en, test_mode, and')
    lines.append('scan_out behind its AND gate with scan_en) or are bounded by set_max_delay alone (rst_n,')
    lines.append('slot_sync and irq have no hold check).')

    with open(args.out, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    with open(args.json, 'w') as stream:
        json.dump({'modes': modes, 'corners': corners,
                   'runs': {'%s.%s' % key: value for key, value in runs.items()}, 'headline': headline,
                   'differences': differences, 'alike': alike, 'unlike': unlike, 'groups': groups}, stream, indent=1)
    print('reports: timing of %d runs, %d differences over %g ps from the sign-off'
          % (len(runs), len(differences), COMPARED_PS))


def ir(args):
    with open(need(args.limits), 'rb') as stream:
        limit = tomllib.load(stream)['limits']['ir_drop_pct']
    with open(need(args.pads)) as stream:
        pads = list(csv.DictReader(line for line in stream if not line.startswith('#')))
    rails = {}
    lines = []
    for net in args.nets.split(','):
        log = open(need(os.path.join(args.ir, net + '.log'))).read()
        stated = {}
        for key, label in (('supply', 'Supply voltage'), ('power', 'Total power'), ('worst', 'Worstcase IR drop')):
            found = re.search(r'^%s\s*:\s*(\S+)' % label, log, re.M)
            if not found:
                fail('%s.log gives no %s' % (net, label.lower()))
            stated[key] = float(found.group(1))
        supply = stated['supply']

        # drop at every node the ir check solved
        nodes = []
        with open(need(os.path.join(args.ir, net + '.voltage.csv'))) as stream:
            for row in csv.DictReader(stream):
                voltage = float(row['Voltage'])
                drop = supply - voltage if supply > 0 else voltage
                nodes.append((drop, row['Instance'], row['Terminal'], row['Layer'],
                              float(row['X location']), float(row['Y location'])))
        if not nodes:
            fail('%s.voltage.csv has no nodes' % net)
        nodes.sort(reverse=True)
        reference = args.volts if supply == 0 else supply
        worst = nodes[0][0]
        average = sum(node[0] for node in nodes) / len(nodes)

        # the worst node of each spot, so that the fillers beside one cell do not fill the list
        spots = []
        for node in nodes:
            if all(max(abs(node[4] - spot[4]), abs(node[5] - spot[5])) >= SPOT_UM for spot in spots):
                spots.append(node)
                if len(spots) == WORST_NODES:
                    break

        # current through each supply pad: the wires that leave its bond pad
        boxes = {pad['instance']: (float(pad['x_um']), float(pad['y_um']), pad)
                 for pad in pads if pad['signal'] == net}
        if not boxes:
            fail('%s names no %s pad' % (args.pads, net))
        through = dict.fromkeys(boxes, 0.0)
        half = BOND_PAD / 2
        with open(need(os.path.join(args.ir, net + '.current.csv'))) as stream:
            next(stream)
            for line in stream:
                fields = line.split(',')
                x0, y0, x1, y1, current = (float(fields[index]) for index in (1, 2, 4, 5, 6))
                for name, (x, y, pad) in boxes.items():
                    inside0 = abs(x0 - x) <= half and abs(y0 - y) <= half
                    inside1 = abs(x1 - x) <= half and abs(y1 - y) <= half
                    if inside0 != inside1:
                        through[name] += current
        total = sum(through.values())
        rails[net] = {
            'supply_v': supply, 'reference_v': reference, 'worst_mv': 1000 * worst,
            'worst_pct': 100 * worst / reference, 'average_mv': 1000 * average, 'limit_pct': limit,
            'nodes': len(nodes), 'worst_node': list(nodes[0][1:]), 'spots': [list(node) for node in spots],
            'power_w': stated['power'],
            'pads_ma': {name: 1000 * value for name, value in through.items()}, 'pads_total_ma': 1000 * total,
        }

        lines.append('%s: worst drop %.3f mV (%.3f%% of %.2f V, limit %g%%), average %.3f mV over %d nodes'
                     % (net, 1000 * worst, 100 * worst / reference, reference, limit, 1000 * average, len(nodes)))
        lines.append('  ir log: worst %.2f mV, total power %.2f mW, %.2f mA at %.2f V'
                     % (1000 * stated['worst'], 1000 * stated['power'], 1000 * stated['power'] / reference,
                        reference))
        lines.append('  worst nodes, %g um or more apart:' % SPOT_UM)
        rows = [[instance, terminal, layer, '%.2f' % x, '%.2f' % y, '%.3f' % (1000 * drop)]
                for drop, instance, terminal, layer, x, y in spots]
        lines += ['    ' + line for line in table(rows, ['instance', 'pin', 'layer', 'x (um)', 'y (um)', 'drop (mV)'])]
        lines.append('  current per pad, from the wires that leave its bond pad (%.2f mA in all):' % (1000 * total))
        rows = [[boxes[name][2]['pad'], boxes[name][2]['side'], name, '%.1f' % boxes[name][0],
                 '%.1f' % boxes[name][1], '%.2f' % (1000 * through[name])]
                for name in sorted(through, key=lambda name: int(boxes[name][2]['pad']))]
        lines += ['    ' + line for line in table(rows, ['pad', 'side', 'instance', 'x (um)', 'y (um)', 'mA'])]
        lines.append('')

    with open(args.out, 'w') as stream:
        stream.write('\n'.join(lines))
    with open(args.json, 'w') as stream:
        json.dump(rails, stream, indent=1)
    print('reports: ir of %s' % ', '.join('%s %.3f mV' % (net, rail['worst_mv']) for net, rail in rails.items()))


def em_layers(path):
    pattern = re.compile(r'^(\S+)\s+(wire|via)\s+(\S+ mA/\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+(\S+)\s+'
                         r'(\(.*?\)-\(.*?\))\s+(\S+)\s+(.+?)\s*$')
    rows = []
    verdict = None
    with open(need(path)) as stream:
        for line in stream:
            found = pattern.match(line)
            if line.startswith('check_em:'):
                verdict = line.strip()
            elif found:
                layer, kind, limit, _, _, ratio, net, where, current, size = found.groups()
                rows.append({'layer': layer, 'kind': kind, 'limit': limit, 'ratio': float(ratio), 'net': net,
                             'at': where, 'current': current, 'size': size})
    if verdict is None or not rows:
        fail('%s is not a report of scripts/check_em' % path)
    return rows, verdict


def summary(args):
    folder = args.reports
    timing = json.load(open(need(os.path.join(folder, 'timing.json'))))
    modes, corners = timing['modes'], timing['corners']
    rails = json.load(open(need(os.path.join(folder, 'ir.json'))))
    layers, verdict = em_layers(os.path.join(folder, 'em.txt'))
    report = json.load(open(need(args.report)))
    with open(need(os.path.join(folder, 'bonding_table.csv'))) as stream:
        pads = list(csv.DictReader(line for line in stream if not line.startswith('#')))

    lines = ['Reports on %s, with the sign-off outputs of %s (verdict %s)' % (args.database, args.signoff,
                                                                          report.get('verdict')), '']
    lines.append('Timing (timing.txt, timing/MODE.CORNER/)')
    rows = []
    for mode in modes:
        row = [mode]
        for corner in corners:
            run = timing['runs']['%s.%s' % (mode, corner)]
            row.append('%s / %s' % (signed(float(run['setup']['wns'])), signed(float(run['hold']['wns']))))
        rows.append(row)
    lines += ['  ' + line for line in table(rows, ['setup / hold WNS (ns)'] + corners)]
    failing = sum(int(run[check]['failing']) for run in timing['runs'].values() for check in ('setup', 'hold'))
    tns = sum(float(run[check]['tns']) for run in timing['runs'].values() for check in ('setup', 'hold'))
    lines.append('  %d failing endpoints and %.3f ns TNS over all %d runs' % (failing, tns, len(timing['runs'])))
    for check in ('setup', 'hold'):
        headline = timing['headline'][check]
        lines.append('  %s WNS at %s %+.4f ns (%s), sign-off %+.4f ns, %.1f ps apart'
                     % (check, headline['corner'], headline['wns'], ', '.join(headline['modes']),
                        headline['signoff'], abs(1000 * (headline['wns'] - headline['signoff']))))
    lines += ['  ' + text for text in timing['differences']] or \
        ['  every run within %g ps of the sign-off figure' % COMPARED_PS]
    if timing['alike'] or timing['unlike']:
        lines.append("  %d of %d reports and effective SDCs equal the sign-off's own"
                     % (len(timing['alike']), len(timing['alike']) + len(timing['unlike'])))
    lines.append('')

    lines.append('Port budgets, worst slack of each group over the corners (ns)')
    rows = []
    for mode in modes:
        for group in GROUPS:
            for direction in ('input', 'output'):
                chosen = [entry for entry in timing['groups'] if entry['mode'] == mode
                          and entry['group'] == group and entry['direction'] == direction]
                if not chosen:
                    continue
                row = [mode, group, direction, chosen[0]['budget'] or '-', chosen[0]['delay']]
                for check in ('setup', 'hold'):
                    timed = [entry[check] for entry in chosen if entry[check] is not None]
                    row.append(signed(min(timed)) if timed else 'untimed')
                rows.append(row)
    lines += ['  ' + line for line in table(rows, ['mode', 'group', 'dir', 'budget', 'delay (SDC)', 'setup', 'hold'])]
    lines.append('')

    lines.append('IR drop, static, at typ_1p20V_25C on the workload (ir.txt)')
    for net, rail in rails.items():
        instance, terminal, layer, x, y = rail['worst_node']
        pads_text = ', '.join('%.1f' % value for value in rail['pads_ma'].values())
        lines.append('  %s %.3f mV, %.3f%% (limit %g%%), at %s/%s (%.2f, %.2f); pads %s mA, %.2f mA in all'
                     % (net, rail['worst_mv'], rail['worst_pct'], rail['limit_pct'], instance, terminal, x, y,
                        pads_text, rail['pads_total_ma']))
    lines.append('')

    lines.append('EM at 1.25 x the ir currents against 60% of DCCURRENTDENSITY, worst of each layer (em.txt)')
    rows = [[layer['layer'], layer['kind'], layer['limit'], '%.3f' % layer['ratio'], layer['net'], layer['at'],
             layer['current'], layer['size']] for layer in layers]
    lines += ['  ' + line for line in table(rows, ['layer', 'kind', 'DC limit', 'ratio', 'net', 'at (um)',
                                                   'current (A)', 'width, cuts'])]
    lines.append('  ' + verdict)
    lines.append('')

    sides = ', '.join('%s %d' % (side, sum(pad['side'] == side for pad in pads))
                      for side in ('south', 'east', 'north', 'west'))
    lines.append('Bonding table (bonding_table.csv): %d pads, %s, equal to doc/bonding_table.csv' % (len(pads), sides))
    lines.append('')

    lines.append('Steps (steps/NAME.log), in seconds')
    rows = []
    for path in sorted(glob.glob(os.path.join(folder, 'steps', '*.time'))):
        rows.append([os.path.basename(path)[:-5], open(path).read().strip()])
    lines += ['  ' + line for line in table(rows, ['step', 's'])]
    lines.append('  %d s in all, the timing sessions running side by side' % sum(int(row[1]) for row in rows))

    with open(args.out, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


parser = argparse.ArgumentParser(prog='scripts/reports.py')
commands = parser.add_subparsers(dest='command', required=True)

command = commands.add_parser('timing')
command.add_argument('timing', help='folder of the runs, MODE.CORNER each')
command.add_argument('report', help="the sign-off's report.json")
command.add_argument('--toml', nargs='+', required=True, help='sign-off configuration and its limits')
command.add_argument('--modes', nargs='+', required=True)
command.add_argument('--corners', nargs='+', required=True, help='the slow corner first and the fast one last')
command.add_argument('--database', required=True)
command.add_argument('--out', required=True)
command.add_argument('--json', required=True)

command = commands.add_parser('ir')
command.add_argument('ir', help="folder of the sign-off's ir check")
command.add_argument('pads', help='bonding table CSV')
command.add_argument('--limits', required=True)
command.add_argument('--nets', default='VDD,VSS')
command.add_argument('--volts', type=float, default=1.2, help='core supply, against which a ground drop is given')
command.add_argument('--out', required=True)
command.add_argument('--json', required=True)

command = commands.add_parser('summary')
command.add_argument('reports')
command.add_argument('report', help="the sign-off's report.json")
command.add_argument('--database', required=True)
command.add_argument('--signoff', required=True)
command.add_argument('--out', required=True)

args = parser.parse_args()
{'timing': timing, 'ir': ir, 'summary': summary}[args.command](args)
