#!/usr/bin/env python3
"""Size the Uaru-FEC outline from the synthesized netlist and derive the bump sources from it."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

FLOORPLAN = 'flow/floorplan.tcl'
POWER_GRID = 'flow/power_grid.tcl'
PORTRAIT = 'flow/portrait.tcl'
# Sign-off settings of each outline, which hold its bump sources
SIGNOFF = {'landscape': 'signoff/uaru_fec_outline_landscape.toml',
           'portrait': 'signoff/uaru_fec_outline_portrait.toml'}
BLOCK_BEGIN = '# generated outline'
BLOCK_END = '# end of generated outline'
SOURCES_NOTE = '# Sources written by scripts/size_outline.py (make outline) from the die and the M9 straps.'

UTILIZATION = 0.52

# Outline fixed at the RTL freeze of 435cade: a die of 232.092 x 154.710 um. A later netlist
# keeps it, as long as the utilization that it predicts stays in the final band.
FIXED_ROWS = 565
FIXED_SITES = 4258

# Growth measured on run 17 with the measure command below: its synthesized netlist, placed DEF
# and ECO DEF. Logic growth is what placement, the clock tree and every repair added to the
# synthesized cells and their scan twins. Taps are a share of the core area.
LOGIC_GROWTH = 0.08929
TAP_SHARE = 0.004934

BUMP_ORIGIN = 25.0
BUMP_PITCH = 50.0
BUMP_SIZE = 20.0

SCAN_TWIN = re.compile(r'^DFF([HL])QN(x[123])_ASAP7_75t_(L|SL)$')
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(')


def kit_lefs():
    platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
    return [os.path.join(platform, name) for name in (
        'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
        check_floorplan.MACRO + '.lef')]


def read_site(paths):
    for path in paths:
        match = re.search(r'^SITE asap7sc7p5t\s.*?SIZE ([\d.]+) BY ([\d.]+)', open(path).read(), re.M | re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise SystemExit('no asap7sc7p5t site in the LEF files')


def netlist_area(path, sizes):
    """Cell area, scan growth and macro area of a flat netlist, by the LEF sizes."""
    cells = scan = macros = 0.0
    count = flops = 0
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) == 'module':
                continue
            master = match.group(1)
            if master not in sizes:
                raise SystemExit(f'{path}: instance {match.group(2)} of {master}, which no LEF holds')
            width, height = sizes[master]
            if master == check_floorplan.MACRO:
                macros += width * height
                continue
            cells += width * height
            count += 1
            twin = SCAN_TWIN.match(master)
            if twin:
                edge, size, flavor = twin.groups()
                twin_width, twin_height = sizes[f'SDF{edge}{size}_ASAP7_75t_{flavor}']
                scan += twin_width * twin_height - width * height
                flops += 1
    if count == 0:
        raise SystemExit(f'no kit cells found in {path}')
    return {'cells': cells, 'scan': scan, 'macros': macros, 'count': count, 'flops': flops}


def tcl_number(text, name, path=FLOORPLAN):
    match = re.search(rf'^set {name} ([\d.]+)\s*$', text, re.M)
    if not match:
        raise SystemExit(f'{path} sets no {name}')
    return float(match.group(1))


def size(netlist, site, margin, rows=FIXED_ROWS, sites=FIXED_SITES, outline='landscape'):
    site_width, row_height = site
    logic = (netlist['cells'] + netlist['scan']) * (1 + LOGIC_GROWTH)
    target = (logic + netlist['macros']) / (UTILIZATION - TAP_SHARE)
    core = rows * row_height * sites * site_width
    predicted = (logic + netlist['macros']) / core + TAP_SHARE
    low, high = check_floorplan.FINAL_UTILIZATION
    if not low <= predicted <= high:
        raise SystemExit(f'the fixed outline gives {100 * predicted:.2f}% utilization for this netlist, '
                         f'outside {100 * low:.0f} to {100 * high:.0f}%')
    best = {'rows': rows, 'sites': sites, 'utilization': predicted}
    best['core_width'] = best['sites'] * site_width
    best['core_height'] = best['rows'] * row_height
    best['die_width'] = best['core_width'] + 2 * margin
    best['die_height'] = best['core_height'] + 2 * margin
    best['logic'] = logic
    best['target'] = target

    # macro rules of the floorplan stage
    macro_width, macro_height = check_floorplan.MACRO_SIZE
    pair = 2 * macro_width + check_floorplan.CHANNEL
    if outline == 'landscape':
        gap = (best['core_width'] - 3 * pair) / 4
        band = best['core_height'] - 2 * macro_height
    else:
        gap = (best['core_height'] - 3 * macro_height) / 4
        band = best['core_width'] - 2 * pair
    if gap < check_floorplan.BACK_GAP:
        raise SystemExit(f'gaps of {gap:.2f} um between macro pairs, below {check_floorplan.BACK_GAP} um')
    if band < 2 * check_floorplan.HALO[1]:
        raise SystemExit('no central band between the macro rows or columns')
    best['gap'] = gap
    return best


def m9_straps(grid_text):
    """Width, pitch and die offset of the M9 straps, and which net comes first in each pitch."""
    match = re.search(r'add_pdn_stripe -grid core -layer M9 -width ([\d.]+) -pitch ([\d.]+) '
                      r'-offset \[expr \{([\d.]+) - \$core_left\}\]', grid_text)
    if not match:
        raise SystemExit(f'no M9 strap with a die offset in {POWER_GRID}')
    width, pitch, offset = (float(v) for v in match.groups())
    # The grid's first strap of each pitch is VSS, the second VDD half a pitch on (run 17's DEF).
    return width, pitch, {'VSS': offset, 'VDD': offset + pitch / 2}


def sources(outline, margin, straps, origin_x=BUMP_ORIGIN):
    """Feed points of each net: the straps of its net beneath each bump, within the core.

    origin_x moves the bump grid along x, as the chip's grid falls on a slice whose origin is off
    its 100 um period; a column left of the die then counts too, and the checkerboard follows it."""
    width, pitch, first = straps
    die_width, die_height = outline['die_width'], outline['die_height']
    core_right = margin + outline['core_width']
    core_bottom, core_top = margin, margin + outline['core_height']
    half = BUMP_SIZE / 2
    feeds = {'VDD': [], 'VSS': []}
    bumps = []
    column = -int((origin_x + half) // BUMP_PITCH)
    while origin_x + column * BUMP_PITCH - half < die_width:
        row = 0
        while BUMP_ORIGIN + row * BUMP_PITCH - half < die_height:
            x = origin_x + column * BUMP_PITCH
            y = BUMP_ORIGIN + row * BUMP_PITCH
            net = 'VDD' if (column + row) % 2 == 0 else 'VSS'
            bottom, top = max(y - half, core_bottom), min(y + half, core_top)
            feed_y = round((bottom + top) / 2, 3)
            under = []
            strap = first[net]
            # the grid draws straps inside the core only: a strap in the die margin does not exist
            while bottom < top and strap + width / 2 <= core_right:
                if strap - width / 2 >= x - half and strap + width / 2 <= x + half:
                    under.append((round(strap, 3), feed_y))
                strap += pitch
            if under:
                feeds[net].append(under)
            overhang = x + half > die_width or y + half > die_height or x - half < 0
            bumps.append((x, y, net, len(under), overhang))
            row += 1
        column += 1
    return feeds, bumps


def outline_block(netlist, outline):
    return '\n'.join([
        BLOCK_BEGIN,
        '# Written by scripts/size_outline.py (make outline). The rows and sites are the outline',
        '# fixed at the RTL freeze; the cell area is the synthesized netlist\'s. Do not edit.',
        f"set outline_cell_area {netlist['cells']:.1f}",
        f"set core_rows {outline['rows']}",
        f"set core_sites {outline['sites']}",
        BLOCK_END,
    ])


def number(value):
    text = f'{value:.3f}'.rstrip('0')
    return text + '0' if text.endswith('.') else text


def sources_text(feeds, bumps):
    columns = len({b[0] for b in bumps})
    rows = len({b[1] for b in bumps})
    edge = sum(1 for b in bumps if b[4])
    lines = [SOURCES_NOTE,
             f'# {columns} columns and {rows} rows of bumps, {edge} of them over the die edge, one line for each bump.']
    for net in ('VDD', 'VSS'):
        lines.append(f'sources.{net} = [')
        for bump in feeds[net]:
            lines.append('    ' + ', '.join(f'["M9", {number(x)}, {number(y)}]' for x, y in bump) + ',')
        lines.append(']')
    return '\n'.join(lines)


def replace_block(text, begin, end, new, path):
    first = text.find(begin)
    last = text.find(end, first)
    if first < 0 or last < 0:
        raise SystemExit(f'{path} has no block from "{begin}" to "{end}"')
    return text[:first] + new + text[last + len(end):]


def replace_sources(text, new):
    start = text.find(SOURCES_NOTE)
    if start < 0:
        start = text.find('sources.VDD = [')
    vss = text.find('sources.VSS = [', start)
    if start < 0 or vss < 0:
        raise SystemExit('the sign-off settings have no sources.VDD and sources.VSS lists')
    stop = text.find('\n]', vss)
    if stop < 0:
        raise SystemExit('the sign-off settings do not close sources.VSS')
    return text[:start] + new + text[stop + 2:]


def write_outline(args):
    lefs = args.lef or kit_lefs()
    sizes = check_floorplan.read_lef_sizes(lefs)
    site = read_site(lefs)
    root = args.root
    floorplan_text = open(os.path.join(root, FLOORPLAN)).read()
    netlist = netlist_area(args.netlist, sizes)
    if args.outline == 'portrait':
        portrait = open(os.path.join(root, PORTRAIT)).read()
        margin = tcl_number(portrait, 'portrait_margin', PORTRAIT)
        outline = size(netlist, site, margin, int(tcl_number(portrait, 'portrait_rows', PORTRAIT)),
                       int(tcl_number(portrait, 'portrait_sites', PORTRAIT)), 'portrait')
    else:
        margin = tcl_number(floorplan_text, 'margin')
        outline = size(netlist, site, margin)
    straps = m9_straps(open(os.path.join(root, POWER_GRID)).read())
    feeds, bumps = sources(outline, margin, straps, args.bump_x)
    print(f"netlist: {netlist['count']} cells of {netlist['cells']:.1f} um2, {netlist['flops']} flops "
          f"growing {netlist['scan']:.1f} um2 as scan twins, macros {netlist['macros']:.1f} um2")
    print(f"final cells {outline['logic']:.1f} um2 at {100 * LOGIC_GROWTH:.2f}% growth, "
          f"core target {outline['target']:.0f} um2")
    print(f"core {outline['core_width']:.3f} x {outline['core_height']:.3f} um "
          f"({outline['rows']} rows of {outline['sites']} sites), "
          f"die {outline['die_width']:.3f} x {outline['die_height']:.3f} um "
          f"= {outline['die_width'] * outline['die_height']:.1f} um2, "
          f"aspect {outline['die_width'] / outline['die_height']:.4f}, "
          f"gaps {outline['gap']:.2f} um, utilization {100 * outline['utilization']:.2f}% expected")
    for x, y, net, count, overhang in bumps:
        print(f'bump {net} at ({x:g}, {y:g}) um over {count} straps of its net'
              + (', over the die edge' if overhang else ''))

    signoff = args.config or SIGNOFF[args.outline]
    files = {signoff: replace_sources(open(os.path.join(root, signoff)).read(), sources_text(feeds, bumps))}
    # The floorplan's outline block is the landscape outline's; the portrait outline's rows and
    # sites stand in its own file.
    if args.outline == 'landscape':
        files[FLOORPLAN] = replace_block(floorplan_text, BLOCK_BEGIN, BLOCK_END, outline_block(netlist, outline),
                                         FLOORPLAN)
    stale = []
    for path, text in files.items():
        full = os.path.join(root, path)
        if open(full).read() == text:
            continue
        stale.append(path)
        if not args.check:
            with open(full, 'w') as out:
                out.write(text)
            print(f'wrote {path}')
    if args.check:
        for path in stale:
            print(f'FAIL {path} differs from what the netlist gives: run make outline')
        print('outline: ' + ('stale' if stale else 'up to date'))
        return 1 if stale else 0
    return 0


def measure(args):
    """Growth of run ARGS: logic growth from the synthesized netlist to the final DEF, and taps."""
    lefs = args.lef or kit_lefs()
    sizes = check_floorplan.read_lef_sizes(lefs)
    row_height = read_site(lefs)[1]
    netlist = netlist_area(args.netlist, sizes)
    base = netlist['cells'] + netlist['scan']
    print(f"synthesized cells {netlist['cells']:.2f} um2, scan growth {netlist['scan']:.2f} um2, "
          f"macros {netlist['macros']:.2f} um2")
    for label, path in (('placed', args.placed), ('final', args.final)):
        design = check_floorplan.read_def(path)
        rows = design['rows']
        core = (max(r[2] for r in rows) - min(r[0] for r in rows)) * \
            (max(r[1] for r in rows) + row_height - min(r[1] for r in rows))
        logic = taps = macros = 0.0
        for master, *_ in design['components'].values():
            width, height = sizes[master]
            if master.startswith(('FILLER', 'DECAP')):
                continue
            if master == check_floorplan.MACRO:
                macros += width * height
            elif master.startswith('TAPCELL'):
                taps += width * height
            else:
                logic += width * height
        print(f'{label}: cells {logic:.2f} um2 (growth {100 * (logic / base - 1):.3f}%), '
              f'taps {taps:.2f} um2 ({100 * taps / core:.4f}% of the {core:.1f} um2 core), '
              f'utilization {100 * (logic + taps + macros) / core:.3f}%')
    return 0


def verify(args):
    """Each source lies on an M9 strap of its net in the DEF, and every strap beneath a bump has one."""
    text = open(args.def_path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    section = text[text.find('\nSPECIALNETS'):text.find('\nEND SPECIALNETS')]
    straps = {}
    net = None
    for line in section.splitlines():
        match = re.match(r'\s*- (\S+)', line)
        if match:
            net = match.group(1)
        for shape in re.finditer(r'(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line):
            width, x0, y0, x1, y1 = (float(v) / units for v in shape.groups())
            if x0 == x1:
                straps.setdefault(net, []).append((x0, width, min(y0, y1), max(y0, y1)))
    configured = {}
    signoff = SIGNOFF[args.outline]
    body = open(os.path.join(args.root, signoff)).read()
    for name in ('VDD', 'VSS'):
        match = re.search(rf'^sources\.{name} = \[(.*?)^\]', body, re.M | re.S)
        configured[name] = [(float(x), float(y)) for x, y in
                            re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', match.group(1))] if match else []
    report = check_floorplan.Report()
    for name in ('VDD', 'VSS'):
        report.check(bool(straps.get(name)), f'{len(straps.get(name, []))} M9 straps of {name} in the DEF')
        report.check(bool(configured[name]), f'{len(configured[name])} {name} sources in {signoff}')
        off = [(x, y) for x, y in configured[name]
               if not any(abs(x - sx) <= w / 2 and y0 <= y <= y1 for sx, w, y0, y1 in straps.get(name, []))]
        report.check(not off, f'{len(off)} {name} sources off the M9 straps of {name}'
                     + (f', such as {off[0]}' if off else ''))
        # every strap of the net wholly beneath a bump of the net, inside the die, has a source
        missing = []
        half = BUMP_SIZE / 2
        for sx, w, y0, y1 in straps.get(name, []):
            for column in range(int(die[2] // BUMP_PITCH) + 2):
                for row in range(int(die[3] // BUMP_PITCH) + 2):
                    bx, by = BUMP_ORIGIN + column * BUMP_PITCH, BUMP_ORIGIN + row * BUMP_PITCH
                    bump_net = 'VDD' if (column + row) % 2 == 0 else 'VSS'
                    if bump_net != name or by - half >= y1 or by + half <= y0:
                        continue
                    if sx - w / 2 >= bx - half and sx + w / 2 <= bx + half and \
                            not any(abs(x - sx) < 1e-3 and by - half <= y <= by + half for x, y in configured[name]):
                        missing.append((sx, by))
        report.check(not missing, f'{len(missing)} {name} straps beneath a {name} bump without a source'
                     + (f', such as {missing[0]}' if missing else ''))
    print(f'{report.failures} failed')
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--root', default='.', help='project root')
    parser.add_argument('--lef', action='append', default=[], help="LEF files, default the kit's")
    parser.add_argument('--outline', choices=sorted(SIGNOFF), default='landscape', help='outline of the layout')
    commands = parser.add_subparsers(dest='command', required=True)
    write = commands.add_parser('write', help='write the outline and the sources')
    write.add_argument('--netlist', required=True, help='synthesized netlist')
    write.add_argument('--check', action='store_true', help='only compare with the committed files')
    write.add_argument('--bump-x', type=float, default=BUMP_ORIGIN,
                       help='x of the first bump column in um, for a slice off the chip grid')
    write.add_argument('--config', help='sign-off settings to write the sources into, in place of the outline\'s')
    growth = commands.add_parser('measure', help="a run's growth")
    growth.add_argument('--netlist', required=True, help='synthesized netlist')
    growth.add_argument('--placed', required=True, help='placed DEF')
    growth.add_argument('--final', required=True, help='final DEF')
    check = commands.add_parser('verify', help='the sources against the straps of a DEF')
    check.add_argument('--def', dest='def_path', required=True, help='DEF with the power grid')
    args = parser.parse_args()
    return {'write': write_outline, 'measure': measure, 'verify': verify}[args.command](args)


if __name__ == '__main__':
    sys.exit(main())
