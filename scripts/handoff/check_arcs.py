#!/usr/bin/env python3
"""Compare some arcs of a hand-off timing model with the block's own timing of the same paths.

  plan MODE                       the arcs to measure, one "kind port transition" a line
  compare --model M --measured F  every planned arc of M against the measured figure
  damage --model M --arc ARC      a copy of M with one arc moved, for the check's own test

The first entry of each table is compared, which is the arc at zero input slew and with no
load beyond the port's own net, as the measuring session times it.
"""

import argparse
import sys

import liberty
import views

MODE_CLOCK = {'func': 'clk', 'shift': 'test_clk'}
INPUTS = {'func': ['ing_valid', 'ing_data[0]', 'ing_data[31]', 'ing_last', 'ret_ready'],
          'shift': ['scan_in[0]', 'scan_in[5]', 'scan_in[10]', 'scan_in[15]']}
OUTPUTS = {'func': ['ing_ready', 'ret_valid', 'ret_data[0]', 'ret_data[47]', 'bist_done', 'bist_fail[11]'],
           'shift': ['scan_out[0]', 'scan_out[5]', 'scan_out[10]', 'scan_out[15]', 'scan_phase']}

# An arc may err on the safe side by up to PESSIMISTIC_PS and on the other side by up to
# OPTIMISTIC_PS. The model writer adds up to 1.8 ps to setup and late arcs whose paths pass a
# node of over 120 ps slew (run 34), where an independent writer gives the block's own figure.
# That only costs the chip margin. An optimistic arc can hide a miss at the chip, so that side
# is held to rounding. Clock tree arcs have no safe side.
PESSIMISTIC_PS = 5.0
OPTIMISTIC_PS = 0.5
SAFE_SIDE = {'setup': 1, 'hold': 1, 'late': 1, 'early': -1, 'tree_max': 0, 'tree_min': 0}


def plan(mode):
    arcs = []
    for port in INPUTS[mode]:
        arcs += [(kind, port, transition) for kind in ('setup', 'hold') for transition in ('rise', 'fall')]
    for port in OUTPUTS[mode]:
        arcs += [(kind, port, transition) for kind in ('late', 'early') for transition in ('rise', 'fall')]
    arcs += [('tree_max', MODE_CLOCK[mode], 'rise'), ('tree_min', MODE_CLOCK[mode], 'rise')]
    return arcs


def lookup(arcs, mode, kind, port, transition):
    clock = MODE_CLOCK[mode]
    if kind in ('setup', 'hold'):
        key, table = (port, clock, f'{kind}_rising', 'late'), f'{transition}_constraint'
    elif kind in ('late', 'early'):
        key, table = (port, clock, 'rising_edge', kind), f'cell_{transition}'
    elif kind in ('tree_max', 'tree_min'):
        key, table = (port, None, f'{kind[5:]}_clock_tree_path', 'late'), f'cell_{transition}'
    else:
        raise views.ViewError(f'unknown arc kind {kind}')
    arc = arcs.get(key)
    if arc is None or table not in arc.tables:
        return None
    return arc.tables[table]


def read_measured(path):
    measured = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split(None, 4)
            if len(fields) < 4:
                raise views.ViewError(f'{path}:{number}: cannot read {line.strip()!r}')
            try:
                measured[tuple(fields[:3])] = (float(fields[3]), fields[4].strip() if len(fields) > 4 else '')
            except ValueError:
                raise views.ViewError(f'{path}:{number}: no figure in {line.strip()!r}')
    return measured


def compare(args):
    arcs = liberty.read(args.model)
    measured = read_measured(args.measured)
    misses = 0
    for arc in plan(args.mode):
        name = ' '.join(arc)
        if arc not in measured:
            print(f'FAIL {name}: not measured')
            misses += 1
            continue
        value, where = measured[arc]
        model = lookup(arcs, args.mode, *arc)
        if model is None:
            print(f'FAIL {name}: no such arc in the model')
            misses += 1
            continue
        difference = model - value
        safe = SAFE_SIDE[arc[0]] * difference
        if SAFE_SIDE[arc[0]] == 0:
            within = abs(difference) <= OPTIMISTIC_PS
        else:
            within = -OPTIMISTIC_PS <= safe <= PESSIMISTIC_PS
        verdict = 'ok' if within else 'FAIL'
        misses += verdict != 'ok'
        print(f'{verdict:4} {name:32} model {model:9.2f}  block {value:9.2f}  {difference:+7.2f} ps  {where}')
    total = len(plan(args.mode))
    print(f'{args.model}: {total - misses} of {total} arcs within {PESSIMISTIC_PS} ps pessimistic and '
          f'{OPTIMISTIC_PS} ps optimistic of the block\'s own timing')
    return 1 if misses else 0


def damage(args):
    kind, port, transition = args.arc.split()
    with open(args.model) as stream:
        lines = stream.read().split('\n')
    expected = f'{transition}_constraint' if kind in ('setup', 'hold') else f'cell_{transition}'
    target = {'count': 0}

    def edit(arc, table, values):
        if table != expected or lookup({arc.key(): arc}, args.mode, kind, port, transition) is None:
            return None
        target['count'] += 1
        return [[value + args.by for value in row] for row in values]

    liberty.walk(lines, edit)
    if target['count'] != 1:
        raise views.ViewError(f'the arc {args.arc} is not in {args.model} exactly once')
    views.write_text(args.out, '\n'.join(lines))
    print(f'{args.out}: {args.arc} moved by {args.by:+g} ps')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest='command', required=True)
    planned = commands.add_parser('plan')
    planned.add_argument('mode', choices=sorted(MODE_CLOCK))
    compared = commands.add_parser('compare')
    compared.add_argument('--mode', required=True, choices=sorted(MODE_CLOCK))
    compared.add_argument('--model', required=True)
    compared.add_argument('--measured', required=True)
    damaged = commands.add_parser('damage')
    damaged.add_argument('--mode', required=True, choices=sorted(MODE_CLOCK))
    damaged.add_argument('--model', required=True)
    damaged.add_argument('--arc', required=True, help='"kind port transition"')
    damaged.add_argument('--by', type=float, required=True, help='ps')
    damaged.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        if args.command == 'plan':
            for arc in plan(args.mode):
                print(' '.join(arc))
            return 0
        if args.command == 'compare':
            return compare(args)
        return damage(args)
    except (OSError, views.ViewError) as error:
        print(f'FAIL check_arcs: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
