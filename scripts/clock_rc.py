"""Wire resistance and capacitance per micron of the routed clock nets, per layer, against an estimate.

Usage: clock_rc.py ROUTED.def EXTRACTED.spef [--estimate LENGTHS.txt] [LAYER=R,C ...]

Reads every net marked USE CLOCK in the routed DEF: its routing rule, whether all its loads are buffers (a net
between tree cells) or not (a net to registers, gates or macros), its wire length per routing layer (patches
aside) and its via count. Its total resistance and capacitance (ground and coupling) come from the SPEF of the
same layout. For each group of nets on the default rule, non-negative least squares fits the totals to the
layer lengths (a via term takes the vias' resistance, a constant per net the pin-access patches' capacitance).

LENGTHS.txt (from scripts/clock_estimate.tcl: a net and its estimated length in um per line) gives the lengths
that the placement estimate saw, and so the values per estimated um that make the estimate's totals equal the
extraction's: resistance of the wires alone, and with every via's share spread over the length. LAYER=R,C gives the estimate's own values, in kohm/um and pF/um as set_layer_rc takes them.
Needs numpy. Exits non-zero when a net is missing from the SPEF or the length file, or a wire cannot be read.
"""
import re
import sys

import numpy


def read_def(path):
    nets = {}
    masters = {}
    units = None
    section = None
    name = None
    header = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('COMPONENTS '):
                section = 'components'
                continue
            if line.startswith('END COMPONENTS'):
                section = None
                continue
            if line.startswith('NETS '):
                section = 'nets'
                continue
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if section == 'components' and text.startswith('- '):
                fields = text.split()
                masters[fields[1].replace('\\', '')] = fields[2]
                continue
            if section != 'nets':
                continue
            if text.startswith('- '):
                # the header runs over lines until the wires or the end of the net
                name = None
                header = text
            elif header is not None:
                header += ' ' + text
            if header is not None:
                if '+ ROUTED' not in header and not header.endswith(';'):
                    continue
                if '+ USE CLOCK' in header:
                    name = header.split()[1].replace('\\', '')
                    rule = re.search(r'\+ NONDEFAULTRULE (\S+)', header)
                    pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', header.split('+')[0])
                    nets[name] = {'rule': rule.group(1) if rule else '', 'length': {}, 'vias': 0,
                                  'pins': [(inst.replace('\\', ''), pin) for inst, pin in pins]}
                text = header[header.index('+ ROUTED'):] if '+ ROUTED' in header else ''
                header = None
            if name is None:
                continue
            for part in re.split(r'\+ ROUTED |NEW ', text):
                part = part.strip().rstrip(';').strip()
                if not part or part.startswith('+') or part.startswith('(') or 'RECT' in part:
                    continue
                layer = part.split()[0]
                points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', part)
                words = [word for word in re.sub(r'\([^)]*\)', ' ', part).split()[1:]
                         if not re.fullmatch(r'\d+', word) and word not in ('TAPER', 'STYLE')]
                if len(points) >= 2:
                    (x0, y0), (x1, y1) = points[0], points[1]
                    x1 = x0 if x1 == '*' else x1
                    y1 = y0 if y1 == '*' else y1
                    length = (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / units
                    nets[name]['length'][layer] = nets[name]['length'].get(layer, 0.0) + length
                elif len(points) != 1:
                    raise SystemExit(f'{path}: cannot read a wire of {name}: {text}')
                nets[name]['vias'] += len(words)
    if units is None:
        raise SystemExit(f'{path}: no DISTANCE MICRONS')
    for net in nets.values():
        loads = [masters.get(inst, '') for inst, pin in net['pins'] if inst != 'PIN' and pin not in ('X', 'Y', 'GCLK', 'Q')]
        net['kind'] = 'between tree cells' if loads and all(m.startswith('sg13g2_buf') for m in loads) \
            else 'to registers, gates or macros'
    return nets


def read_spef(path, wanted):
    names = {}
    totals = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                fields = text.split()
                if len(fields) == 2 and fields[0].startswith('*'):
                    names[fields[0]] = fields[1]
                    continue
                if text:
                    section = None
            if text.startswith('*D_NET'):
                key = text.split()[1]
                full = names.get(key, key).replace('\\', '')
                net = full if full in wanted else None
                if net is not None:
                    totals[net] = [0.0, 0.0]
                section = None
                continue
            if net is None:
                continue
            if text == '*CAP':
                section = 'cap'
            elif text == '*RES':
                section = 'res'
            elif text.startswith('*END'):
                section = None
                net = None
            elif text.startswith('*'):
                section = None
            elif section in ('cap', 'res') and text:
                totals[net][0 if section == 'res' else 1] += float(text.split()[-1])
    return totals


def nonnegative_fit(matrix, target):
    active = list(range(matrix.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        if (solution >= 0).all():
            break
        active = [index for index, value in zip(active, solution) if value >= 0]
    full = numpy.zeros(matrix.shape[1])
    full[active] = solution
    residual = target - matrix @ full
    return full, float(numpy.sqrt((residual ** 2).mean()) / max(target.mean(), 1e-30))


def main():
    arguments = sys.argv[1:]
    estimate_file = None
    if '--estimate' in arguments:
        index = arguments.index('--estimate')
        estimate_file = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) < 2:
        raise SystemExit(__doc__)
    def_path, spef_path = arguments[:2]
    given = {}
    for argument in arguments[2:]:
        layer, values = argument.split('=')
        resistance, capacitance = values.split(',')
        given[layer] = (float(resistance), float(capacitance))
    nets = read_def(def_path)
    totals = read_spef(spef_path, nets)
    missing = sorted(set(nets) - set(totals))
    if missing:
        raise SystemExit(f'{len(missing)} clock nets are not in the SPEF, the first {missing[0]}')
    estimated = None
    if estimate_file:
        estimated = {}
        with open(estimate_file) as handle:
            for line in handle:
                fields = line.split()
                estimated[fields[0].replace('\\', '')] = float(fields[1])
        missing = sorted(set(nets) - set(estimated))
        if missing:
            raise SystemExit(f'{len(missing)} clock nets have no estimated length, the first {missing[0]}')
    print(f'clock nets: {len(nets)}; layout {def_path}; extraction {spef_path}')
    groups = {}
    for name, net in nets.items():
        groups.setdefault((net['rule'] or 'default rule', net['kind']), []).append(name)
    for (rule, kind), names in sorted(groups.items()):
        lengths = {}
        for name in names:
            for layer, length in nets[name]['length'].items():
                lengths[layer] = lengths.get(layer, 0.0) + length
        routed = sum(lengths.values())
        resistance = sum(totals[name][0] for name in names)
        capacitance = sum(totals[name][1] for name in names)
        vias = sum(nets[name]['vias'] for name in names)
        print(f'\n{rule}, {kind}: {len(names)} nets, {routed:.0f} um routed (' +
              ', '.join(f'{layer} {lengths[layer]:.0f}' for layer in sorted(lengths)) + f'), {vias} vias')
        print(f'  totals per routed um: R {resistance / routed * 1e-3:.3e} kohm/um, C {capacitance / routed:.3e} pF/um')
        ratio = None
        if estimated is not None:
            estimate = sum(estimated[name] for name in names)
            ratio = routed / estimate if estimate > 0 else float('nan')
            print(f'  estimated length {estimate:.0f} um, routed / estimated {ratio:.3f}; totals per estimated um: '
                  f'R {resistance / estimate * 1e-3:.3e} kohm/um, C {capacitance / estimate:.3e} pF/um')
        layers = sorted(lengths)
        if rule != 'default rule' or len(names) < 3 * (len(layers) + 2):
            continue
        matrix_r = numpy.array([[nets[n]['length'].get(l, 0.0) for l in layers] + [nets[n]['vias'], 1.0] for n in names])
        matrix_c = numpy.array([[nets[n]['length'].get(l, 0.0) for l in layers] + [1.0] for n in names])
        fit_r, spread_r = nonnegative_fit(matrix_r, numpy.array([totals[n][0] for n in names]))
        fit_c, spread_c = nonnegative_fit(matrix_c, numpy.array([totals[n][1] for n in names]))
        print(f'  fit per layer (rms residual / mean: R {spread_r:.1%}, C {spread_c:.1%}); via {fit_r[-2]:.1f} ohm; '
              f'per net {fit_c[-1] * 1e3:.2f} fF; vias per routed um {vias / routed:.4f}')
        head = f'  {"layer":10} {"R kohm/um":>10} {"C pF/um":>10}'
        if ratio:
            head += f' {"R/est wire":>10} {"R/est+via":>10} {"C/est um":>10}'
        if given:
            head += f' {"given R":>10} {"given C":>10}'
        print(head)
        for index, layer in enumerate(layers):
            r_value = fit_r[index] * 1e-3
            c_value = fit_c[index]
            line = f'  {layer:10} {r_value:10.3e} {c_value:10.3e}'
            if ratio:
                # per estimated um: the wire's values and its share of vias, stretched by the routed length
                via_share = vias / routed * fit_r[-2] * 1e-3
                line += f' {r_value * ratio:10.3e} {(r_value + via_share) * ratio:10.3e} {c_value * ratio:10.3e}'
            if given:
                if layer in given:
                    line += f' {given[layer][0]:10.3e} {given[layer][1]:10.3e}'
            print(line)


if __name__ == '__main__':
    main()
