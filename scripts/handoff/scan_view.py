#!/usr/bin/env python3
"""Chain and shift-group definitions of the final netlist, in plain text for a test program.

The chains are traced through the final netlist with the tracer of the scan shift check and
held to the flow's chain file, so a chain that an ECO changed cannot pass unseen. The groups
come from the chain file and are held to the shift clocks of the hand-off constraints.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scan_shift'))
import netlist as reader  # noqa: E402
import scan_shift  # noqa: E402
import views  # noqa: E402

# Capture and reset rules of the clocking chapter: the group cells pass the fourth and fifth
# clk rises after scan_en falls, scan_en stays low for 8 clk periods at least, and group 0
# pulses first on the fourth test_clk rise after test_rst_n rises.
CAPTURE_PULSES = 2
CAPTURE_FIRST_RISE = 4
CAPTURE_LOW_CYCLES = 8
TEST_RESET_CYCLES = 8
FIRST_PULSE_AFTER_RESET = 4


def shift_clocks(sdc_path):
    """test_clk period and high time, and rise and period of each shift clock, in ps."""
    with open(sdc_path) as stream:
        text = stream.read()
    master = re.search(r'^create_clock -name test_clk -period (\S+)(?: -waveform \{(\S+) (\S+)\})? ', text, re.M)
    if not master:
        raise views.ViewError(f'{sdc_path} defines no test_clk')
    period = float(master.group(1))
    high = float(master.group(3)) - float(master.group(2)) if master.group(2) else period / 2
    clocks = {}
    for line in text.splitlines():
        if not line.startswith('create_generated_clock'):
            continue
        name = re.search(r'-name (\S+)', line)
        master = re.search(r'-master_clock \[get_clocks \{(\S+)\}\]', line)
        edges = re.search(r'-edges \{(\d+) (\d+) (\d+)\}', line)
        if name and master and master.group(1) == 'test_clk' and edges:
            first, _, last = (int(edge) for edge in edges.groups())
            clocks[name.group(1)] = ((first - 1) / 2 * period, (last - first) / 2 * period)
    if not clocks:
        raise views.ViewError(f'{sdc_path} defines no shift clock')
    return period, high, clocks


def stage_inversions(parities):
    """For each flop, whether it holds the complement of the bit at scan_in, and whether
    scan_out shows the complement of the last flop. SDFH passes its state inverted on QN."""
    flops = []
    invert = 0
    for position, parity in enumerate(parities[:-1]):
        invert ^= parity if position == 0 else parity ^ 1
        flops.append(invert)
    return flops, parities[-1] ^ 1


def write_views(definition, traced, period, high, clocks, source, chains_out, groups_out):
    chain_lines = [f'# uaru_fec scan chains, made by scripts/handoff/scan_view.py from {source}',
                   '#   chain INDEX scan_in PORT scan_out PORT length N group G clock CLOCK out_invert B',
                   '#   flop POSITION INVERT INSTANCE, from scan_in to scan_out',
                   '#   end']
    for chain, trace in zip(definition['chains'], traced):
        inverts, out_invert = stage_inversions(trace['parities'])
        group = definition['groups'][chain['group']]
        chain_lines.append(f'chain {chain["chain"]} scan_in {chain["scan_in"]} scan_out {chain["scan_out"]} '
                           f'length {len(trace["flops"])} group {chain["group"]} clock {group["clock"]} '
                           f'out_invert {out_invert}')
        chain_lines += [f'flop {position} {invert} {flop}'
                        for position, (invert, flop) in enumerate(zip(inverts, trace['flops']))]
        chain_lines.append('end')

    group_lines = [f'# uaru_fec shift groups and capture, made by scripts/handoff/scan_view.py from {source}',
                   '# Times in ns. Pulses of test_clk count from 0 at the rise that group 0 passes.',
                   f'test_clock test_clk period {period / 1000:.3f} high {high / 1000:.3f}',
                   f'shift_period {4 * period / 1000:.3f} pulses 4',
                   'scan_phase high_before_pulse 0',
                   f'test_reset test_rst_n low_min_test_clk_periods {TEST_RESET_CYCLES} '
                   f'low_min_clk_periods {TEST_RESET_CYCLES} first_pulse_test_clk_rise {FIRST_PULSE_AFTER_RESET}']
    for group in definition['groups']:
        rise, shift_period = clocks[group['clock']]
        pulse = round(rise / period)
        group_lines.append(f'group {group["group"]} clock {group["clock"]} pulse {pulse} rise {rise / 1000:.3f} '
                           f'chains {" ".join(str(chain) for chain in group["chains"])}')
    group_lines.append(f'capture clock clk pulses {CAPTURE_PULSES} first_clk_rise_after_scan_en_fall '
                       f'{CAPTURE_FIRST_RISE} scan_en_low_min_clk_periods {CAPTURE_LOW_CYCLES} test_clk low')
    views.write_text(chains_out, '\n'.join(chain_lines) + '\n')
    views.write_text(groups_out, '\n'.join(group_lines) + '\n')


def check_groups(definition, period, clocks):
    misses = []
    for group in definition['groups']:
        if group['clock'] not in clocks:
            misses.append(f'group {group["group"]}: {group["clock"]} is no shift clock of the constraints')
            continue
        rise, shift_period = clocks[group['clock']]
        if abs(rise - 1000 * group['rise_ns']) > 0.5 or abs(shift_period - 1000 * group['period_ns']) > 0.5:
            misses.append(f'group {group["group"]}: the chain file gives {group["rise_ns"]} ns in '
                          f'{group["period_ns"]} ns, the constraints {rise / 1000} ns in {shift_period / 1000} ns')
        if abs(shift_period - 4 * period) > 0.5 or abs(rise / period - round(rise / period)) > 1e-6:
            misses.append(f'group {group["group"]}: {group["clock"]} is not one test_clk pulse in four')
        if [chain['chain'] for chain in definition['chains'] if chain['group'] == group['group']] != group['chains']:
            misses.append(f'group {group["group"]}: its chain list differs from the chains that name it')
    if [group['group'] for group in definition['groups']] != list(range(len(definition['groups']))):
        misses.append('groups are not numbered 0 up in order')
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='scan_chains.json of the flow')
    parser.add_argument('--sdc', required=True, help='hand-off constraints of shift mode')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files for pin directions')
    parser.add_argument('--source', required=True, help='file with the line that names the database')
    parser.add_argument('--chains-out', required=True)
    parser.add_argument('--groups-out', required=True)
    args = parser.parse_args()
    try:
        with open(args.chains) as stream:
            definition = json.load(stream)
        with open(args.source) as stream:
            source = stream.read().strip()
        for chain in definition['chains']:
            chain['flops'] = [reader.database_name(name) for name in chain['flops']]
        period, high, clocks = shift_clocks(args.sdc)
        misses = check_groups(definition, period, clocks)
        design = scan_shift.Design(reader.read(args.netlist), reader.read_pin_directions(args.liberty))
        traced, trace_misses, scan_flops = scan_shift.trace_chains(design, definition)
        misses += trace_misses
        if misses:
            for miss in misses:
                print(f'FAIL {miss}')
            return 1
        write_views(definition, traced, period, high, clocks, source, args.chains_out, args.groups_out)
    except (OSError, ValueError, KeyError, reader.NetlistError, views.ViewError) as error:
        print(f'FAIL scan_view: {error}')
        return 1
    lengths = [len(trace['flops']) for trace in traced]
    print(f'{len(traced)} chains of {min(lengths)} to {max(lengths)} flops, {scan_flops} scan flops, '
          f'traced through {args.netlist}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
