#!/usr/bin/env python3
"""Pin plan of the portrait outline, in bit order or in the order of the logic behind the pins."""

import argparse
import re
import sys

# interface, edge, layer, span along the edge in um, and which ports it takes
# The west spans lie in the gaps beside the macro columns (Floorplan, section Portrait outline).
WEST_GAPS = ((17.0, 25.0), (71.0, 93.0), (139.0, 161.0), (207.0, 229.0))
INTERFACES = [
    ('clock', 'south', 'M5', 3.0, 5.0, lambda port: port == 'clk'),
    ('reset', 'south', 'M5', 7.0, 9.0, lambda port: port == 'rst_n'),
    ('ingest', 'south', 'M5', 52.0, 103.0, lambda port: port.startswith('ing_')),
    ('retire', 'north', 'M5', 52.0, 103.0, lambda port: port.startswith('ret_')),
    ('test_clock', 'west', 'M4', 4.0, 6.0, lambda port: port == 'test_clk'),
    ('test', 'west', 'M4', 7.0, 16.0,
     lambda port: port in ('test_rst_n', 'test_mode', 'scan_en', 'scan_phase') or port.startswith('bist_')),
] + [
    (f'scan_gap{gap}', 'west', 'M4', low, high,
     lambda port, gap=gap: re.fullmatch(rf'scan_(in|out)\[(\d+)\]', port) is not None
     and int(re.fullmatch(r'scan_(?:in|out)\[(\d+)\]', port).group(1)) % 4 == gap)
    for gap, (low, high) in enumerate(WEST_GAPS)
]
# The coordinate along each edge
ALONG = {'south': 0, 'north': 0, 'west': 1}


def ports_of(netlist):
    """Port names of module uaru_fec, one per bit, in the order of the declarations."""
    text = open(netlist).read()
    start = text.index('module uaru_fec')
    body = text[start:text.index('endmodule', start)]
    ports = []
    for kind, width, names in re.findall(r'\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);', body):
        for name in (word.strip() for word in names.split(',')):
            if width:
                high, low = (int(value) for value in re.findall(r'\d+', width))
                ports += [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    return ports


def bit_key(port):
    match = re.fullmatch(r'(.*)\[(\d+)\]', port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def read_logic(path):
    """Mean place in um of the logic behind each port, as scripts/pin_logic.tcl writes it."""
    places = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if len(words) != 4:
            raise ValueError(f'{path} line {number}: expected port, cell count, x and y')
        port, count, x, y = words
        if int(count) > 0:
            places[port] = (float(x), float(y))
    return places


def place_of(port, logic):
    """Place of the logic behind a port; an unread bit of a bus stands beside the bit before it."""
    while port not in logic:
        name, bit = bit_key(port)
        if bit <= 0:
            raise ValueError(f'no logic behind {port}')
        port = f'{name}[{bit - 1}]'
    return logic[port]


def plan(ports, logic):
    lines = []
    taken = set()
    for name, edge, layer, low, high, takes in INTERFACES:
        members = sorted((port for port in ports if takes(port) and port not in ('VDD', 'VSS')), key=bit_key)
        if not members:
            raise ValueError(f'interface {name} takes no port')
        if logic is not None:
            members.sort(key=lambda port: (place_of(port, logic)[ALONG[edge]], bit_key(port)))
        taken.update(members)
        lines.append(f'{name} {edge} {layer} {low:.3f} {high:.3f} ' + ' '.join(members))
    left = [port for port in ports if port not in taken]
    if left:
        raise ValueError(f'{len(left)} ports in no interface, such as {left[0]}')
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='synthesized netlist, for the port names')
    parser.add_argument('--logic', help='places of the logic behind the ports; bit order without it')
    parser.add_argument('--source', default='bit order', help='how the comment names the order')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        lines = plan(ports_of(args.netlist), read_logic(args.logic) if args.logic else None)
    except (OSError, ValueError) as error:
        print(f'FAIL {error}')
        return 1
    header = [
        '# Pin plan of the portrait outline, written by scripts/pin_plan.py. Do not edit.',
        f'# Order within each interface: {args.source}.',
        '# interface edge layer from_um to_um ports',
    ]
    with open(args.out, 'w') as out:
        out.write('\n'.join(header + lines) + '\n')
    print(f'pin plan {args.out}: {sum(len(line.split()) - 5 for line in lines)} ports in {len(lines)} interfaces')
    return 0


if __name__ == '__main__':
    sys.exit(main())
