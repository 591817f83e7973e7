#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import json
import os
import re
import sys

# width over height of each outline
ASPECT = {'landscape': 1.5, 'portrait': 2 / 3}
UTILIZATION = (0.40, 0.52)
FINAL_UTILIZATION = (0.51, 0.53)
MACRO = 'fakeram_256x64'
MACRO_SIZE = (16.72, 42.0)
CHANNEL = 15.0
HALO = (1.0, 1.08)
BACK_GAP = 14.0
CHAINS = 16
CHAIN_BALANCE = 0.05
SPARE_PREFIX = 'spare_'
SPARE_SHARE = (0.008, 0.015)
TOP_LAYER = 7
CLOCK_CONTROL = ('u_shift_clock_divider.', 'u_capture_clock.')
WEST_PINS = re.compile(r'^(ing_.*|rst_n)$')
EAST_PINS = re.compile(r'^ret_.*$')
SOUTH_PINS = re.compile(r'^(clk|test_.*|scan_.*|bist_.*)$')
# The portrait outline's sides (Floorplan, section Portrait outline)
PORTRAIT_SOUTH_PINS = re.compile(r'^(ing_.*|rst_n|clk)$')
PORTRAIT_NORTH_PINS = re.compile(r'^ret_.*$')
PORTRAIT_WEST_PINS = re.compile(r'^(test_.*|scan_.*|bist_.*)$')


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {'components': {}, 'pins': {}, 'nets': {}, 'rows': []}
    section = None
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    design['die'] = die
    for row in re.finditer(r'^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        site, x, y, count, _, step, _ = row.groups()
        design['rows'].append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))
    statements = []
    current = None
    for line in text.splitlines():
        stripped = line.strip()
        words = stripped.split()
        if current is None and len(words) >= 2 and words[0] in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS') \
                and words[1].isdigit():
            section = words[0]
            continue
        if current is None and stripped.startswith('END '):
            section = None
            continue
        if section is None:
            continue
        if current is None and stripped.startswith('- '):
            current = stripped
        elif current is not None:
            current += ' ' + stripped
        if current is not None and stripped.endswith(';'):
            statements.append((section, current))
            current = None
    for section, head in statements:
        words = head.split()
        if section == 'COMPONENTS':
            placed = re.search(r'\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', head)
            if placed:
                x, y, orient = placed.groups()
                design['components'][words[1]] = (words[2], float(x) / units, float(y) / units, orient)
            else:
                design['components'][words[1]] = (words[2], None, None, None)
        elif section == 'PINS':
            layer = re.search(r'\+ LAYER (\S+)', head)
            placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', head)
            design['pins'][words[1]] = (layer.group(1) if layer else None,
                                       float(placed.group(1)) / units if placed else None,
                                       float(placed.group(2)) / units if placed else None)
        elif section == 'NETS':
            design['nets'][words[1]] = re.findall(r'\( (\S+) (\S+) \)', head)
    return design


def unescape(name):
    return name.replace('\\', '')


def layer_number(name):
    match = re.match(r'M(\d+)$', name)
    return int(match.group(1)) if match else None


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what):
        print(('PASS ' if ok else 'FAIL ') + what)
        if not ok:
            self.failures += 1


def check_outline(report, design, sizes, final=False, outline='landscape'):
    x0, y0, x1, y1 = design['die']
    width, height = x1 - x0, y1 - y0
    aspect = ASPECT[outline]
    report.check(abs(width / height - aspect) < 0.005 * aspect,
                 f'outline {width:.3f} x {height:.3f} um, aspect {width / height:.4f} '
                 f'({"3:2" if outline == "landscape" else "2:3"})')
    core = (min(r[0] for r in design['rows']), min(r[1] for r in design['rows']),
            max(r[2] for r in design['rows']), max(r[1] for r in design['rows']) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    logic_area = 0.0
    spare_count = 0
    spare_area = 0.0
    unplaced = []
    for name, (master, x, y, orient) in design['components'].items():
        if master not in sizes:
            report.check(False, f'component {name} has master {master} with no LEF size')
            continue
        if x is None:
            unplaced.append(name)
        if master.startswith(('FILLER', 'DECAP')):
            continue
        w, h = sizes[master]
        if unescape(name).startswith(SPARE_PREFIX):
            spare_count += 1
            spare_area += w * h
        else:
            cell_area += w * h
            if master != MACRO and not master.startswith('TAPCELL'):
                logic_area += w * h
    report.check(not unplaced, f'{len(unplaced)} unplaced components')
    utilization = cell_area / core_area
    low, high = FINAL_UTILIZATION if final else UTILIZATION
    stage = 'final, with the tree and repair' if final else 'placed, before the tree'
    report.check(low <= utilization <= high,
                 f'utilization {100 * utilization:.1f}% of a {core_area:.0f} um2 core '
                 f'({stage}: {100 * low:.0f} to {100 * high:.0f}%)')

    # Spare cells stay out of the utilization above. Their share is taken of the design's own
    # standard cells, taps left out.
    share = spare_area / logic_area if logic_area else 0.0
    report.check(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                 f'spare cells {spare_count}, {spare_area:.1f} um2, {100 * share:.2f}% of the standard-cell area '
                 f'({100 * SPARE_SHARE[0]:.1f} to {100 * SPARE_SHARE[1]:.1f}%), '
                 f'utilization with them {100 * (cell_area + spare_area) / core_area:.1f}%')
    return core


def macro_bank(name):
    match = re.search(r'bank[^0-9]*([0-9]+)', name)
    return int(match.group(1)) if match else None


def check_macros(report, design, sizes, core, outline='landscape'):
    macros = {name: value for name, value in design['components'].items() if value[0] == MACRO}
    report.check(len(macros) == 12, f'{len(macros)} macros of {MACRO} (12)')
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        bank = macro_bank(name)
        if bank is None or x is None:
            report.check(False, f'macro {name} has no bank number or no place')
            continue
        w, h = MACRO_SIZE if orient in ('N', 'S', 'FN', 'FS') else MACRO_SIZE[::-1]
        boxes[bank] = (x, y, x + w, y + h, orient, name)
    # Flush means within one M4 track pitch (48 nm) inside the core edge, because each row
    # stands on the track grid of its pins.
    south = [b for b in boxes.values() if -0.001 < b[1] - core[1] < 0.048]
    north = [b for b in boxes.values() if -0.001 < core[3] - b[3] < 0.048]
    if outline == 'landscape':
        report.check(len(south) == 6 and len(north) == 6,
                     f'{len(south)} macros flush with the south core edge and {len(north)} with the north (6 each)')
    else:
        # Columns stand flush within one site (54 nm) of the west and east core edges, each pair row
        # on its own y, and the backs of pairs in a column keep the gap apart.
        west = [b for b in boxes.values() if -0.001 < b[0] - core[0] < 0.054]
        east = [b for b in boxes.values() if -0.001 < core[2] - b[2] < 0.054]
        report.check(len(west) == 3 and len(east) == 3,
                     f'{len(west)} macros flush with the west core edge and {len(east)} with the east (3 each)')
        middle = (core[0] + core[2]) / 2
        for side, column in (('west', [b for b in boxes.values() if b[0] < middle]),
                             ('east', [b for b in boxes.values() if b[0] >= middle])):
            rows = sorted({round(b[1], 3) for b in column})
            report.check(len(column) == 6 and len(rows) == 3,
                         f'{side} column holds {len(column)} macros in {len(rows)} pair rows (6 in 3)')
            # The north row is flipped, so that its clock pins face the die centre.
            north = [b for b in column if rows and round(b[1], 3) == rows[-1]]
            report.check(all(b[4] in ('S', 'FS') for b in north) and all(b[4] in ('N', 'FN') for b in column
                                                                          if b not in north),
                         f'{side} column flips its north pair row only ({", ".join(b[4] for b in north)} north)')
            for low, high in zip(rows, rows[1:]):
                gap = high - (low + MACRO_SIZE[1])
                report.check(gap >= BACK_GAP, f'{side} column pair rows {gap:.3f} um apart ({BACK_GAP} um or more)')
    # DEF orientations: N is R0, FN is MY, FS is MX, S is R180. The pins lie on the R0 west edge.
    for bank, (x0, y0, x1, y1, orient, name) in sorted(boxes.items()):
        pins_east = orient in ('FN', 'S')
        report.check(pins_east == (bank % 2 == 0) and orient in ('N', 'FN', 'FS', 'S'),
                     f'bank {bank} macro in {orient} turns its pins to its channel')
    for slot in range(6):
        if 2 * slot not in boxes or 2 * slot + 1 not in boxes:
            continue
        west, east = boxes[2 * slot], boxes[2 * slot + 1]
        channel = east[0] - west[2]
        report.check(abs(channel - CHANNEL) < 0.06 and abs(west[1] - east[1]) < 0.01,
                     f'slot {slot} pair faces a {channel:.3f} um channel ({CHANNEL} um)')
    for row in (south, north) if outline == 'landscape' else ():
        row = sorted(row)
        for left, right in zip(row, row[1:]):
            gap = right[0] - left[2]
            if abs(gap - (CHANNEL)) < 0.1:
                continue
            report.check(gap < 0.001 or gap >= BACK_GAP,
                         f'backs of {left[5]} and {right[5]} {gap:.3f} um apart (abut or {BACK_GAP} um)')
    # keep-outs
    intruders = []
    for name, (master, x, y, orient) in design['components'].items():
        if master == MACRO or x is None or master not in sizes:
            continue
        w, h = sizes[master]
        for x0, y0, x1, y1, _, _ in boxes.values():
            if x < x1 + HALO[0] and x + w > x0 - HALO[0] and y < y1 + HALO[1] and y + h > y0 - HALO[1]:
                intruders.append(name)
                break
    report.check(not intruders, f'{len(intruders)} cells inside the macro keep-outs'
                 + (f', such as {intruders[0]}' if intruders else ''))


def portrait_pin_side(name, layer, x, y, design):
    """Whether a pin of the portrait outline stands on its side and in its place."""
    x0, y0, x1, y1 = design['die']
    macros = [(mx, my, mx + MACRO_SIZE[0], my + MACRO_SIZE[1])
              for master, mx, my, orient in design['components'].values() if master == MACRO and mx is not None]
    middle = (x0 + x1) / 2
    band = (max([m[2] for m in macros if m[0] < middle], default=x0),
            min([m[0] for m in macros if m[0] >= middle], default=x1))
    if PORTRAIT_SOUTH_PINS.match(name):
        return abs(y - y0) < 0.5 and (band[0] <= x <= band[1] if name.startswith('ing_') else x - x0 < 10.0)
    if PORTRAIT_NORTH_PINS.match(name):
        return abs(y - y1) < 0.5 and band[0] <= x <= band[1]
    if PORTRAIT_WEST_PINS.match(name):
        # M1 to M4 are blocked over a macro up to the core edge, so a west pin stands beside a gap.
        beside = any(m[0] < middle and m[1] - HALO[1] <= y <= m[3] + HALO[1] for m in macros)
        near_corner = y - y0 < 10.0 if name == 'test_clk' else True
        return abs(x - x0) < 0.5 and not beside and near_corner
    return False


def check_pins(report, design, core, outline='landscape'):
    x0, y0, x1, y1 = design['die']
    band = (core[1] + MACRO_SIZE[1], core[3] - MACRO_SIZE[1])
    wrong = []
    for name, (layer, x, y) in design['pins'].items():
        base = re.sub(r'\[\d+\]$', '', unescape(name))
        if x is None:
            wrong.append(f'{name} unplaced')
            continue
        if name in ('VDD', 'VSS'):
            continue
        if layer and (layer_number(layer) or 99) > TOP_LAYER:
            wrong.append(f'{name} on {layer}')
        if outline == 'portrait':
            ok = portrait_pin_side(base, layer, x, y, design)
        elif WEST_PINS.match(base):
            ok = abs(x - x0) < 0.5 and (band[0] <= y <= band[1] if base != 'rst_n' else y < band[0])
        elif EAST_PINS.match(base):
            ok = abs(x - x1) < 0.5 and band[0] <= y <= band[1]
        elif SOUTH_PINS.match(base):
            ok = abs(y - y0) < 0.5
            if base in ('clk', 'test_clk'):
                ok = ok and x - x0 < 10.0
        else:
            ok = False
        if not ok:
            wrong.append(f'{name} at ({x:.2f}, {y:.2f})')
    report.check(not wrong, f'{len(wrong)} pins off their side'
                 + (f': {", ".join(wrong[:5])}' if wrong else ''))


def check_chains(report, design, chains_path):
    with open(chains_path) as f:
        definition = json.load(f)
    chains = definition['chains']
    report.check(len(chains) == CHAINS, f'{len(chains)} scan chains ({CHAINS})')
    lengths = [len(c['flops']) for c in chains]
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check(spread <= CHAIN_BALANCE,
                     f'chain lengths {min(lengths)} to {max(lengths)}, {100 * spread:.1f}% apart '
                     f'({100 * CHAIN_BALANCE:.0f}%)')
    groups = {g['group']: g for g in definition['groups']}
    for chain in chains:
        index = chain['chain']
        report.check(chain['group'] == index // 4 and index in groups.get(index // 4, {}).get('chains', []),
                     f'chain {index} in shift group {index // 4}')
    seen = {}
    for chain in chains:
        for flop in chain['flops']:
            seen[unescape(flop)] = seen.get(unescape(flop), 0) + 1
    control = [f for f in seen if f.startswith(CLOCK_CONTROL)]
    report.check(not control, f'{len(control)} clock-control flops in the chains'
                 + (f', such as {control[0]}' if control else ''))
    scan_flops = {unescape(n) for n, v in design['components'].items() if v[0].startswith('SDF')}
    missing = scan_flops - set(seen)
    twice = [f for f, count in seen.items() if count > 1]
    report.check(not missing and not twice and set(seen) <= scan_flops,
                 f'{len(scan_flops)} scan flops, {len(missing)} in no chain, {len(twice)} in two, '
                 f'{len(set(seen) - scan_flops)} named but not scan flops')
    # connectivity: scan_in -> SI, QN -> next SI, last QN -> port buffer -> scan_out
    pins_of = {}
    for net, members in design['nets'].items():
        for component, pin in members:
            pins_of[(unescape(component), pin)] = net
    masters = {unescape(n): v[0] for n, v in design['components'].items()}

    def loads(net, pin):
        """Cells reached on pin from net, through the buffers that repair put on the way."""
        found, nets, seen_nets = [], [net], set()
        while nets:
            current = nets.pop()
            if current is None or current in seen_nets:
                continue
            seen_nets.add(current)
            for component, name in design['nets'].get(current, []):
                component = unescape(component)
                if masters.get(component, '').startswith('BUF') and name == 'A':
                    nets.append(pins_of.get((component, 'Y')))
                elif name == pin:
                    found.append(component)
        return found

    def ports(net):
        found, nets, seen_nets = [], [net], set()
        while nets:
            current = nets.pop()
            if current is None or current in seen_nets:
                continue
            seen_nets.add(current)
            for component, name in design['nets'].get(current, []):
                component = unescape(component)
                if component == 'PIN':
                    found.append(unescape(name))
                elif masters.get(component, '').startswith('BUF') and name == 'A':
                    nets.append(pins_of.get((component, 'Y')))
        return found

    broken = []
    for chain in chains:
        flops = [unescape(f) for f in chain['flops']]
        if not flops:
            broken.append(f"chain {chain['chain']} is empty")
            continue
        scan_in = [n for n, members in design['nets'].items() if ('PIN', chain['scan_in']) in
                   [(c, unescape(p)) for c, p in members]]
        if not scan_in or flops[0] not in loads(scan_in[0], 'SI'):
            broken.append(f"{chain['scan_in']} does not reach {flops[0]}/SI")
        for previous, current in zip(flops, flops[1:]):
            if current not in loads(pins_of.get((previous, 'QN')), 'SI'):
                broken.append(f'{previous}/QN does not reach {current}/SI')
                break
        if chain['scan_out'] not in ports(pins_of.get((flops[-1], 'QN'))):
            broken.append(f"{flops[-1]}/QN does not reach {chain['scan_out']}")
    report.check(not broken, f'{len(broken)} breaks in the chains' + (f': {"; ".join(broken[:3])}' if broken else ''))


def check_settings(report, flow_dir):
    found = []
    for path in sorted(glob.glob(os.path.join(flow_dir, '*.tcl'))):
        for number, line in enumerate(open(path), 1):
            for match in re.finditer(r'-(?:signal|clock)\s+M(\d+)-M(\d+)', line):
                found.append((path, number, int(match.group(2))))
            for match in re.finditer(r'-(?:layer|hor_layers|ver_layers)\s+M(\d+)', line):
                if 'place_pin' in line:
                    found.append((path, number, int(match.group(1))))
    routing = [f for f in found if 'set_routing' in open(f[0]).read().splitlines()[f[1] - 1]]
    report.check(bool(routing), f'{len(routing)} routing layer settings found in {flow_dir}')
    high = [f for f in found if f[2] > TOP_LAYER]
    report.check(not high, f'{len(high)} signal, clock or pin layer settings above M{TOP_LAYER}'
                 + (f': {high[0][0]}:{high[0][1]}' if high else ''))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True, help='placed DEF')
    parser.add_argument('--chains', required=True, help='chain and stagger-group definitions (JSON)')
    parser.add_argument('--flow', required=True, help='folder of the flow stages')
    parser.add_argument('--lef', action='append', default=[], help='LEF files, default the kit\'s')
    parser.add_argument('--final', action='store_true', help='the DEF is the final database')
    parser.add_argument('--outline', choices=sorted(ASPECT), default='landscape', help='outline of the layout')
    args = parser.parse_args()
    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
        lefs = [os.path.join(platform, name) for name in (
            'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef', MACRO + '.lef')]
    for path in lefs + [args.def_path, args.chains]:
        if not os.path.exists(path):
            print(f'FAIL missing input {path}')
            return 1
    report = Report()
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_path)
    core = check_outline(report, design, sizes, args.final, args.outline)
    check_macros(report, design, sizes, core, args.outline)
    check_pins(report, design, core, args.outline)
    check_chains(report, design, args.chains)
    check_settings(report, args.flow)
    print(f'{report.failures} failed')
    return 1 if report.failures else 0


if __name__ == '__main__':
    sys.exit(main())
