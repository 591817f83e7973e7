"""Reading and editing the timing models that the hand-off writes.

The models come from one writer and keep its layout: a group opens on its own line with
"name(args) {", closes on a line of its own, and the attributes that name an arc
(related_pin, timing_type, sdf_cond) stand before its tables. The reader checks that layout
and stops on anything else, because a model that is only half read must never pass.
"""

import re

import views

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;\s*$')
TABLES = ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint',
          'rise_transition', 'fall_transition')


class Arc:
    def __init__(self, pin, line):
        self.pin = pin
        self.line = line
        self.related = None
        self.kind = None
        self.early = False
        self.tables = {}

    def key(self):
        side = 'early' if self.early else 'late'
        return (self.pin, self.related, self.kind, side)


def number_text(value):
    text = f'{value:.2f}'.rstrip('0').rstrip('.')
    return '0' if text in ('-0', '') else text


def walk(lines, edit=None):
    """Every arc of the cell, with the first entry of each table; edit(arc, table, values) may
    return new values for a table, which then replace it in lines."""
    arcs = []
    stack = []
    pin = None
    arc = None
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        opened = GROUP.match(line)
        if opened:
            name = opened.group(1)
            stack.append(name)
            if name in ('pin', 'bus'):
                pin = opened.group(2).strip('"') if name == 'pin' else None
            elif name == 'timing':
                if pin is None:
                    raise views.ViewError(f'line {index + 1}: timing outside a pin')
                arc = Arc(pin, index + 1)
            elif name in TABLES and arc is not None:
                if arc.kind is None:
                    raise views.ViewError(f'line {index + 1}: table before the timing type of {pin}')
                start = index + 1
                end = start
                while end < len(lines) and not lines[end].rstrip().endswith(');'):
                    end += 1
                if end >= len(lines) or not lines[start].lstrip().startswith('values('):
                    raise views.ViewError(f'line {start + 1}: no values in {name} of {pin}')
                text = ' '.join(lines[start:end + 1])
                rows = re.findall(r'"([^"]*)"', text)
                try:
                    values = [[float(item) for item in row.split(',')] for row in rows]
                except ValueError:
                    raise views.ViewError(f'line {start + 1}: unreadable values in {name} of {pin}')
                if not values or not values[0]:
                    raise views.ViewError(f'line {start + 1}: empty table {name} of {pin}')
                arc.tables[name] = values[0][0]
                if edit:
                    changed = edit(arc, name, values)
                    if changed is not None:
                        rows = ['"' + ','.join(number_text(value) for value in row) + '"' for row in changed]
                        rows = [' ' + ('values(' if at == 0 else '') + row + (');' if at == len(rows) - 1 else ',\\')
                                for at, row in enumerate(rows)]
                        lines[start:end + 1] = rows
                        end = start + len(rows) - 1
                index = end
            index += 1
            continue
        if stripped == '}':
            if not stack:
                raise views.ViewError(f'line {index + 1}: unmatched brace')
            name = stack.pop()
            if name == 'timing':
                if arc.kind is None:
                    raise views.ViewError(f'line {arc.line}: timing of {arc.pin} has no type')
                arcs.append(arc)
                arc = None
            elif name == 'pin':
                pin = None
            index += 1
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and arc is not None and stack and stack[-1] == 'timing':
            name, value = attribute.groups()
            if name == 'related_pin':
                arc.related = value.strip('"')
            elif name == 'timing_type':
                arc.kind = value
            elif name == 'sdf_cond':
                arc.early = True
        index += 1
    if stack:
        raise views.ViewError(f'{len(stack)} groups left open at the end')
    if not arcs:
        raise views.ViewError('no timing arc in the model')
    return arcs


def read(path):
    with open(path) as stream:
        lines = stream.read().split('\n')
    arcs = {}
    for arc in walk(lines):
        if arc.key() in arcs:
            raise views.ViewError(f'{path}:{arc.line}: a second arc {" ".join(map(str, arc.key()))}')
        arcs[arc.key()] = arc
    return arcs
