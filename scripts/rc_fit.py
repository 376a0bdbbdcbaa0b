#!/usr/bin/env python3
import argparse
import json
import re
import sys

import numpy

ROUTING_LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
CUT_LAYERS = ['V1', 'V2', 'V3', 'V4', 'V5', 'V6', 'V7']


# WIRE LENGTHS
# Runs inside `openroad -python`, the only interpreter here with odb.
def dump_wires(database, output):
    import odb

    db = odb.read_db(odb.dbDatabase.create(), database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    count = 0
    with open(output, 'w') as file:
        for net in block.getNets():
            if net.isSpecial() or net.getSigType() in ('POWER', 'GROUND'):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            lengths = {}
            vias = {}
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        cut = None
                        for box in via.getBoxes() if via is not None else []:
                            if box.getTechLayer() is not None and box.getTechLayer().getType() == 'CUT':
                                cut = box.getTechLayer().getName()
                        vias[cut] = vias.get(cut, 0) + 1
                    else:
                        # A segment is drawn half a width past each end point, so the centre line is the long
                        # side less the short one.
                        layer = shape.getTechLayer().getName()
                        width = shape.xMax() - shape.xMin()
                        height = shape.yMax() - shape.yMin()
                        lengths[layer] = lengths.get(layer, 0) + (max(width, height) - min(width, height)) / dbu
            fields = [net.getName(), net.getSigType()]
            fields += ['%s=%.4f' % item for item in sorted(lengths.items())]
            fields += ['%s=%d' % item for item in sorted(vias.items(), key=lambda item: str(item[0]))]
            file.write('\t'.join(fields) + '\n')
            count += 1
    print('%d routed nets written to %s' % (count, output))


def read_wires(file_name):
    wires = {}
    with open(file_name) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            entry = {'type': fields[1]}
            for field in fields[2:]:
                key, value = field.split('=')
                entry[key] = float(value)
            wires[fields[0]] = entry
    return wires


# SPEF
# Total capacitance is the *D_NET figure (ground and coupling, no pin capacitance in an OpenRCX file), and total
# resistance is the sum of the net's resistors.
def read_spef(file_name):
    names = {}
    nets = {}
    c_scale = {'PF': 1e3, 'FF': 1.0}
    r_scale = {'OHM': 1.0, 'KOHM': 1e3}
    c_unit = 1e3
    r_unit = 1.0
    section = None
    current = None
    with open(file_name) as file:
        for line in file:
            if not line.strip():
                continue
            if line.startswith('*'):
                words = line.split()
                key = words[0]
                if key == '*C_UNIT':
                    c_unit = float(words[1]) * c_scale[words[2].upper()]
                elif key == '*R_UNIT':
                    r_unit = float(words[1]) * r_scale[words[2].upper()]
                elif key == '*NAME_MAP':
                    section = 'names'
                elif key == '*D_NET':
                    name = names.get(words[1], words[1].lstrip('*'))
                    current = {'c': float(words[2]) * c_unit, 'r': 0.0, 'resistors': 0}
                    nets[name] = current
                    section = None
                elif key == '*RES':
                    section = 'res'
                elif key in ('*CAP', '*CONN', '*END', '*PORTS'):
                    section = None
                elif section == 'names':
                    names[words[0]] = words[1]
                continue
            if section == 'res':
                words = line.split()
                current['r'] += float(words[3]) * r_unit
                current['resistors'] += 1
    return nets


# FIT
def least_squares(columns, rows, targets):
    """Least squares with every coefficient kept at zero or above, by dropping negative terms and solving again."""
    active = list(range(len(columns)))
    matrix = numpy.array(rows)
    target = numpy.array(targets)
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        negative = [index for index, value in zip(active, solution) if value < 0]
        if not negative:
            break
        active = [index for index in active if index not in negative]
    values = dict.fromkeys(columns, 0.0)
    for index, value in zip(active, solution):
        values[columns[index]] = value
    return values


def spread(predicted, extracted):
    ratios = numpy.array(predicted) / numpy.array(extracted)
    return numpy.mean(ratios), numpy.percentile(ratios, 10), numpy.percentile(ratios, 90)


def fit_group(wires, spef, selected, minimum_length):
    c_rows, r_rows, c_targets, r_targets = [], [], [], []
    names = []
    for name in selected:
        entry = wires[name]
        length = sum(entry.get(layer, 0.0) for layer in ROUTING_LAYERS)
        if length < minimum_length or name not in spef or spef[name]['resistors'] == 0:
            continue
        lengths = [entry.get(layer, 0.0) for layer in ROUTING_LAYERS]
        vias = [entry.get(cut, 0.0) for cut in CUT_LAYERS]
        c_rows.append(lengths + [sum(vias)])
        c_targets.append(spef[name]['c'])
        r_rows.append(lengths + vias)
        r_targets.append(spef[name]['r'])
        names.append(name)
    used = [column for column in range(len(ROUTING_LAYERS))
            if sum(row[column] for row in c_rows) > 0.002 * sum(sum(row[:len(ROUTING_LAYERS)]) for row in c_rows)]
    layers = [ROUTING_LAYERS[column] for column in used]
    via_columns = [index for index, cut in enumerate(CUT_LAYERS) if sum(row[len(ROUTING_LAYERS) + index] for row in r_rows) > 0]
    c_matrix = [[row[column] for column in used] + [row[-1]] for row in c_rows]
    r_matrix = [[row[column] for column in used] + [row[len(ROUTING_LAYERS) + index] for index in via_columns]
                for row in r_rows]
    capacitance = least_squares(layers + ['via'], c_matrix, c_targets)
    resistance = least_squares(layers + [CUT_LAYERS[index] for index in via_columns], r_matrix, r_targets)
    c_predicted = numpy.array(c_matrix) @ numpy.array([capacitance[key] for key in layers + ['via']])
    r_predicted = numpy.array(r_matrix) @ numpy.array([resistance[key] for key in layers + [CUT_LAYERS[i] for i in via_columns]])
    return {'nets': len(names), 'layers': layers, 'capacitance': capacitance, 'resistance': resistance,
            'c_spread': spread(c_predicted, c_targets), 'r_spread': spread(r_predicted, r_targets)}


def read_set_rc(file_name):
    layers = {}
    for line in open(file_name):
        match = re.match(r'set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?', line)
        if match:
            layers[match.group(2)] = (float(match.group(3)), float(match.group(4)) if match.group(4) else None)
    return layers


def fit(arguments):
    wires = read_wires(arguments.wires)
    spef = read_spef(arguments.spef)
    reference = read_set_rc(arguments.set_rc)
    clock = [name for name, entry in wires.items() if entry['type'] == 'CLOCK']
    signal = [name for name, entry in wires.items() if entry['type'] == 'SIGNAL']
    groups = {'signal': fit_group(wires, spef, signal, arguments.minimum_length),
              'clock': fit_group(wires, spef, clock, arguments.minimum_length)}

    print('%-6s %12s %12s %12s %12s %12s %12s' % ('layer', 'R setRC', 'R signal', 'R clock', 'C setRC', 'C signal', 'C clock'))
    print('%-6s %12s %12s %12s %12s %12s %12s' % ('', 'ohm/um', 'ohm/um', 'ohm/um', 'fF/um', 'fF/um', 'fF/um'))
    for layer in ROUTING_LAYERS + CUT_LAYERS:
        r_ref, c_ref = reference.get(layer, (None, None))
        cells = [r_ref * 1e3 if r_ref is not None else None]
        cells += [groups[group]['resistance'].get(layer) for group in ('signal', 'clock')]
        cells += [c_ref] + [groups[group]['capacitance'].get(layer) for group in ('signal', 'clock')]
        print('%-6s ' % layer + ' '.join('%12.4f' % cell if cell is not None else '%12s' % '-' for cell in cells))
    for group, result in groups.items():
        print('%s: %d nets, via C %.4f fF, fitted/extracted C mean %.3f (p10 %.3f, p90 %.3f), R mean %.3f (p10 %.3f, p90 %.3f)'
              % ((group, result['nets'], result['capacitance']['via']) + result['c_spread'] + result['r_spread']))

    if arguments.output:
        write_layer_rc(arguments, groups, reference)


def scale(arguments, layer):
    if arguments.scaled_layers and layer not in arguments.scaled_layers:
        return arguments.other_scale
    return arguments.resistance_scale


def write_layer_rc(arguments, groups, reference):
    signal = groups['signal']
    options = ''
    if arguments.resistance_scale != 1.0:
        options += ' --resistance-scale %g' % arguments.resistance_scale
    if arguments.scaled_layers:
        options += ' --scaled-layers ' + ' '.join(arguments.scaled_layers)
    if arguments.other_scale != 1.0:
        options += ' --other-scale %g' % arguments.other_scale
    if arguments.capacitance_scale != 1.0:
        options += ' --capacitance-scale %g' % arguments.capacitance_scale
    lines = ['# Generated by scripts/rc_fit.py from the extraction of %s. Do not edit.' % arguments.build,
             '# Regenerate from the repository root, with OUT the build folder:',
             '#   openroad -python -no_init -exit scripts/rc_fit.py wires $OUT/6_route.odb $OUT/rc_wires.tsv',
             '#   scripts/rc_fit.py fit --wires $OUT/rc_wires.tsv --spef $OUT/6_eco_before.spef \\',
             '#     --set-rc $FLOW_HOME/platforms/asap7/setRC.tcl%s \\' % options,
             '#     --build "%s" --output flow/layer_rc.tcl' % arguments.build,
             '']
    if arguments.resistance_scale != 1.0:
        scaled = ' '.join(arguments.scaled_layers) if arguments.scaled_layers else 'every layer'
        lines += ['# The resistance of %s is %g times the extracted value per micron. On the global routes the net'
                  % (scaled, arguments.resistance_scale),
                  '# totals agree with extraction but the driver-to-sink resistance is short of it, most on high-fanout',
                  '# nets, so the setup slack read too fast; the factor puts that back.',
                  '']
    if arguments.scaled_layers and arguments.other_scale != 1.0:
        lines += ['# Every other layer and via has %g times its extracted resistance. With the fitted values alone, hold'
                  % arguments.other_scale,
                  '# at FF read too slack on the scan shift paths, whose skew the clock trunks on M4 to M7 set.',
                  '']
    lines.append('# LAYERS')
    for layer in ROUTING_LAYERS:
        r_ref, c_ref = reference[layer]
        if layer in signal['layers'] and signal['resistance'][layer] > 0 and signal['capacitance'][layer] > 0:
            resistance = signal['resistance'][layer] / 1e3 * scale(arguments, layer)
            capacitance = signal['capacitance'][layer] * arguments.capacitance_scale
            comment = ''
        else:
            resistance, capacitance = r_ref, c_ref
            comment = '  ;# no routed wire, setRC.tcl value'
        lines.append('set_layer_rc -layer %s -resistance %.5E -capacitance %.5E%s' % (layer, resistance, capacitance, comment))
    lines += ['', '# VIAS']
    for cut in CUT_LAYERS:
        value = signal['resistance'].get(cut, 0.0)
        comment = '' if value > 0 else '  ;# no routed via, setRC.tcl value'
        resistance = value / 1e3 * scale(arguments, cut) if value > 0 else reference[cut][0]
        lines.append('set_layer_rc -via %s -resistance %.4E%s' % (cut, resistance, comment))
    with open(arguments.output, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    print('written', arguments.output)


# PATH COMPARISON
def read_paths(file_name, sections):
    """Wire delays in ps, keyed by driver and load pin, from a report_checks -format json file."""
    with open(file_name) as file:
        text = file.read()
    # Warnings printed while the report is written land ahead of it.
    report = json.loads(text[text.index('{'):])
    delays = {}
    for check in report['checks']:
        for section in sections:
            points = check.get(section, [])
            for previous, point in zip(points, points[1:]):
                if previous.get('net') and previous['net'] == point.get('net'):
                    delays[(previous['pin'], point['pin'])] = (point['net'], (point['arrival'] - previous['arrival']) * 1e12)
    return delays


def ratio_row(name, estimate, extracted):
    estimate = numpy.array(estimate)
    extracted = numpy.array(extracted)
    ratio = estimate / extracted
    print('%-20s %6d %10.1f %10.1f %8.3f %8.3f %8.3f %8.3f' % (name, len(ratio), estimate.sum(), extracted.sum(),
                                                          estimate.sum() / extracted.sum(), numpy.median(ratio),
                                                          numpy.percentile(ratio, 10), numpy.percentile(ratio, 90)))


def compare(arguments):
    extracted_spef = read_spef(arguments.extracted_spef)
    estimate_spef = read_spef(arguments.estimate_spef)
    plain = {name.replace('\\', ''): name for name in extracted_spef}

    print('%-20s %6s %10s %10s %8s %8s %8s %8s' % ('estimate/extracted', 'count', 'estimate', 'extracted', 'ratio', 'median',
                                                'p10', 'p90'))
    for name, sections in (('data wire delay, ps', ['source_path']),
                           ('clock wire delay, ps', ['source_clock_path', 'target_clock_path'])):
        extracted = read_paths(arguments.extracted_paths, sections)
        estimate = read_paths(arguments.estimate_paths, sections)
        common = [key for key in extracted if key in estimate and extracted[key][1] > arguments.minimum_delay]
        ratio_row(name, [estimate[key][1] for key in common], [extracted[key][1] for key in common])
        if sections == ['source_path']:
            nets = sorted({plain.get(extracted[key][0], extracted[key][0]) for key in extracted if key in estimate})
            for quantity, label in (('c', 'net C, fF'), ('r', 'net R, ohm')):
                pairs = [(estimate_spef[net][quantity], extracted_spef[net][quantity]) for net in nets
                         if net in estimate_spef and net in extracted_spef and extracted_spef[net][quantity] > 0]
                ratio_row(label, [pair[0] for pair in pairs], [pair[1] for pair in pairs])


def main():
    parser = argparse.ArgumentParser(description='Layer RC fitted to an extraction, and the estimate against it.')
    commands = parser.add_subparsers(dest='command_name', required=True)

    wires = commands.add_parser('wires', help='per-layer wire length and vias of every routed net (openroad -python)')
    wires.add_argument('database')
    wires.add_argument('output')

    fitting = commands.add_parser('fit', help='fit per-layer R and C to an extraction')
    fitting.add_argument('--wires', required=True)
    fitting.add_argument('--spef', required=True)
    fitting.add_argument('--set-rc', required=True)
    fitting.add_argument('--minimum-length', type=float, default=2.0)
    fitting.add_argument('--resistance-scale', type=float, default=1.0)
    fitting.add_argument('--capacitance-scale', type=float, default=1.0)
    fitting.add_argument('--scaled-layers', nargs='*', default=[])
    fitting.add_argument('--other-scale', type=float, default=1.0,
                         help='resistance factor of the layers not in --scaled-layers')
    fitting.add_argument('--output')
    fitting.add_argument('--build', default='an unnamed build')

    comparing = commands.add_parser('compare', help='estimate against extraction on the worst setup paths')
    comparing.add_argument('--extracted-paths', required=True)
    comparing.add_argument('--estimate-paths', required=True)
    comparing.add_argument('--extracted-spef', required=True)
    comparing.add_argument('--estimate-spef', required=True)
    comparing.add_argument('--minimum-delay', type=float, default=2.0)

    arguments, _ = parser.parse_known_args()
    arguments.command = ' '.join(['scripts/rc_fit.py'] + sys.argv[1:])
    if arguments.command_name == 'wires':
        dump_wires(arguments.database, arguments.output)
    elif arguments.command_name == 'fit':
        fit(arguments)
    else:
        compare(arguments)


if __name__ == '__main__':
    main()
