#!/usr/bin/env python3
"""Draw the placement by unit and the routing by layer of the final database."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Standard cells are coloured by unit. Flops and clock gates keep their hierarchical names
# through flat synthesis, but the gates between them are only numbered (see attribute).
UNITS = [
    ("g_locator[0]", "locator 0", 0x1f5fae),
    ("g_locator[1]", "locator 1", 0x8cc3ea),
    ("g_locator[2]", "locator 2", 0x6a3d9a),
    ("g_locator[3]", "locator 3", 0xcdb3e0),
    ("u_sweep", "sweep", 0xd4b106),
    ("u_carry", "carry", 0xe377c2),
    ("u_crossbar", "crossbar", 0x3c9a4a),
    ("u_ingest", "ingest", 0x17becf),
    ("u_retire", "retire", 0xc8383c),
    ("u_spill", "spill queue", 0x00e0a0),
    ("u_mbist", "MBIST", 0x8c8c3c),
    ("bank even", "bank controllers 0, 2 .. 10", 0xeb9a4c),
    ("bank odd", "bank controllers 1, 3 .. 11", 0x9a5a22),
    ("clocking", "clock and reset units", 0x000000),
    ("clock tree", "clock tree buffers", 0x707070),
    ("spare", "spare cells", 0xff0000),
    ("other", "not attributed", 0xb4b4b4),
]
CLOCKING = ("g_group", "u_capture_clock", "u_shift_clock_divider", "u_reset_sync")
NOT_DRAWN = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE_PREFIX = "spare_c"

# Nets with more pins than this (resets, scan enable, test mode) say nothing about where
# a gate belongs, so the vote leaves them out.
MAX_VOTING_PINS = 32

# Levels of the clock tree drawn below each group cell, counted in buffers
TREE_TOP_LEVELS = 2

# Routing layers and their numbers in the kit's layer map
METALS = [
    ("M2", 20, "horizontal", 0x2f6db5),
    ("M3", 30, "vertical", 0x3c8d2f),
    ("M4", 40, "horizontal", 0xd9731a),
    ("M5", 50, "vertical", 0x17909a),
    ("M6", 60, "horizontal", 0xc0392b),
    ("M7", 70, "vertical", 0x8e44ad),
]

# Own layers of the pictures
ROWS, MACROS, CHANNELS, TRUNK, TREE, MARKS, FRAMES, TEXT = range(200, 208)


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        fail("no MACRO with a SIZE in the LEF files")
    return sizes


class Design:
    """What the pictures need from a DEF: cells, rows, pins, nets and some wires."""

    def __init__(self, path, sizes):
        self.sizes = sizes
        self.scale = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.clock_nets = set()
        self.trunk_nets = set()
        self.wires = defaultdict(list)
        self.power = defaultdict(list)
        self.read(path)
        self.instance_nets = defaultdict(list)
        for net, pins in self.nets.items():
            for instance, _ in pins:
                self.instance_nets[instance].append(net)

    def read(self, path):
        section = None
        statement = []
        with open(path) as text:
            for line in text:
                stripped = line.strip()
                if section is None:
                    first = stripped.split(" ")[0]
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.scale = float(stripped.split()[3])
                    elif first == "DIEAREA":
                        self.die = db.Box(*[int(n) for n in re.findall(r"-?\d+", stripped)[:4]])
                    elif first == "ROW":
                        words = stripped.split()
                        self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                    elif first in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                        section = first
                    continue
                if stripped == f"END {section}":
                    section = None
                    continue
                statement.append(stripped)
                if stripped.endswith(";"):
                    getattr(self, "take_" + section.lower())(statement)
                    statement = []
        if self.scale is None or self.die is None or not self.rows:
            fail(f"{path}: no UNITS, DIEAREA or ROW")
        if not self.components or not self.nets or not self.power:
            fail(f"{path}: no COMPONENTS, NETS or SPECIALNETS")

    def take_components(self, statement):
        text = " ".join(statement)
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            fail(f"component not placed: {statement[0]}")
        name, macro, x, y, orient = match.groups()
        if macro not in self.sizes:
            fail(f"no LEF size for {macro}")
        self.components[name.replace("\\", "")] = (macro, int(x), int(y), orient)

    def take_pins(self, statement):
        match = re.search(r"^- (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(statement))
        if match:
            self.pins[match.group(1)] = db.Point(int(match.group(2)), int(match.group(3)))

    def take_specialnets(self, statement):
        for part in statement:
            match = re.search(r"(M\d) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", part)
            if match:
                layer, width, *ends = match.groups()
                self.power[layer].append((int(width), *self.segment(*ends)))

    def take_nets(self, statement):
        name = statement[0].split()[1].replace("\\", "")
        connections = []
        for part in statement:
            connections += re.findall(r"\( (\S+) (\S+) \)", part.split(" + ")[0])
            if "+" in part:
                break
        header = part
        self.nets[name] = [(instance.replace("\\", ""), pin) for instance, pin in connections
                           if instance != "PIN"]
        if "USE CLOCK" not in header:
            return
        self.clock_nets.add(name)
        if "NONDEFAULTRULE clock_trunk" in header:
            self.trunk_nets.add(name)
        for part in statement:
            match = re.search(r"(?:ROUTED|NEW) M\d(?: TAPER)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", part)
            if match:
                self.wires[name].append(self.segment(*match.groups()))

    @staticmethod
    def segment(x0, y0, x1, y1):
        x0, y0 = int(x0), int(y0)
        return x0, y0, x0 if x1 == "*" else int(x1), y0 if y1 == "*" else int(y1)

    def box(self, name):
        macro, x, y, orient = self.components[name]
        width, height = self.sizes[macro]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return db.Box(x, y, x + round(width * self.scale), y + round(height * self.scale))

    def is_macro(self, name):
        return self.sizes[self.components[name][0]][1] > 1.0

    def macro_boxes(self):
        boxes = [self.box(name) for name in self.components if self.is_macro(name)]
        if not boxes:
            fail("no macro in the DEF")
        return boxes

    def channels(self):
        """The space between the two facing macros of each pair."""
        found = []
        rows = defaultdict(list)
        for box in self.macro_boxes():
            rows[box.bottom].append(box)
        for boxes in rows.values():
            boxes.sort(key=lambda box: box.left)
            for left, right in zip(boxes, boxes[1:]):
                if 0 < right.left - left.right < left.width():
                    found.append(db.Box(left.right, left.bottom, right.left, left.top))
        return found


def unit_key(name):
    if name.startswith(SPARE_PREFIX):
        return "spare"
    first = name.split(".")[0]
    if first.startswith("g_bank["):
        return "bank even" if int(first[7:-1]) % 2 == 0 else "bank odd"
    if first.startswith(CLOCKING):
        return "clocking"
    if "." in name:
        return first
    return None


def attribute(design):
    """Unit of every standard cell that is drawn."""
    known = {key for key, _, _ in UNITS}
    unit = {}
    for name, (macro, *_) in design.components.items():
        if NOT_DRAWN.match(macro) or design.is_macro(name):
            continue
        key = unit_key(name)
        if key is None and any(net in design.clock_nets for net in design.instance_nets[name]) \
                and macro.startswith(("BUF", "INV")):
            key = "clock tree"
        if key is not None and key not in known:
            fail(f"no colour for unit {key} ({name})")
        unit[name] = key

    neighbours = defaultdict(list)
    for net, pins in design.nets.items():
        if net in design.clock_nets or len(pins) > MAX_VOTING_PINS:
            continue
        cells = [instance for instance, _ in pins if instance in unit]
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)

    # A numbered gate takes the unit of most of its neighbours on the netlist. The units
    # grow outward from the named cells one step per round, so a gate goes with its
    # nearest named cells rather than with whichever unit reaches it first.
    pending = {cell for cell, key in unit.items() if key is None}
    while pending:
        votes = {}
        for cell in pending:
            count = Counter(unit[other] for other in neighbours[cell]
                            if unit[other] not in (None, "clock tree", "clocking", "spare"))
            if count:
                votes[cell] = count.most_common(1)[0][0]
        if not votes:
            break
        unit.update(votes)
        pending -= votes.keys()
    for cell in pending:
        unit[cell] = "other"
    return unit


def tree_top(design):
    """Clock nets from the group cells down TREE_TOP_LEVELS buffers."""
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for net in design.clock_nets:
        for instance, pin in design.nets[net]:
            if pin == "Y":
                outputs[instance].append(net)
            else:
                loads[net].append(instance)
    level = [net for instance, nets in outputs.items()
             if instance.startswith("g_group[") and instance.endswith("u_clock_or") for net in nets]
    if not level:
        fail("no clock net is driven by a group cell")
    found = set(level)
    for _ in range(TREE_TOP_LEVELS):
        level = [out for net in level for instance in loads[net] for out in outputs[instance]]
        found.update(level)
    return found - design.trunk_nets


def add_text(shapes, string, x, y, size, halign=db.HAlign.HAlignLeft):
    text = db.Text(string, db.Trans(db.Vector(round(x), round(y))))
    text.size = round(size)
    text.halign = halign
    text.valign = db.VAlign.VAlignCenter
    shapes.insert(text)


def outline(shapes, box, width):
    points = [box.p1, db.Point(box.right, box.bottom), box.p2, db.Point(box.left, box.top), box.p1]
    shapes.insert(db.Path(points, round(width)))


def line(shapes, x0, y0, x1, y1, width):
    half = round(width / 2)
    shapes.insert(db.Path([db.Point(round(x0), round(y0)), db.Point(round(x1), round(y1))], round(width), half, half))


def render(layout, top, styles, path, width, box):
    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.select_cell(top.cell_index(), index)
    view.clear_layers()
    for layer, fill, frame, line_width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@{index + 1}"
        node.fill_color = 0 if fill is None else fill
        node.frame_color = frame
        node.dither_pattern = 1 if fill is None else 0
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-visible", "true"), ("text-font", "2"), ("apply-text-trans", "true"),
                       ("text-color", "#000000"), ("text-point-mode", "false"),
                       ("cell-box-visible", "false")):
        view.set_config(key, value)
    view.zoom_box(box.to_dtype(layout.dbu))
    # Oversampling, because most cells and wires are narrower than a pixel.
    view.save_image_with_options(path, width, round(width * box.height() / box.width()), 0, 2, 0, db.DBox(), False)


def placement_picture(design, out, width):
    layout = db.Layout()
    layout.dbu = 1.0 / design.scale
    top = layout.create_cell("placement")
    um = design.scale
    own = {number: top.shapes(layout.layer(number, 0)) for number in range(ROWS, TEXT + 1)}
    units = {key: top.shapes(layout.layer(number, 0)) for number, (key, _, _) in enumerate(UNITS, 1)}

    # rows, cells by unit, macros and channels
    heights = sorted({y for _, y, _, _ in design.rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    rows = db.Region()
    for x, y, count, step in design.rows:
        rows.insert(db.Box(x, y, x + count * step, y + row_height))
    own[ROWS].insert(rows.merged())

    unit = attribute(design)
    cells = Counter()
    for name, key in unit.items():
        units[key].insert(design.box(name))
        cells[key] += 1

    for name in design.components:
        if design.is_macro(name):
            box = design.box(name)
            own[MACROS].insert(box)
            bank = re.match(r"g_bank\[(\d+)\]", name)
            add_text(own[TEXT], f"bank {bank.group(1)}" if bank else name, box.center().x,
                     box.center().y, 2.6 * um, db.HAlign.HAlignCenter)
    for box in design.channels():
        line(own[CHANNELS], box.left, box.bottom, box.left, box.top, 0.25 * um)
        line(own[CHANNELS], box.right, box.bottom, box.right, box.top, 0.25 * um)

    # clock trunk, the top of the group trees and the group cells
    if not design.trunk_nets:
        fail("no net has the clock_trunk rule")
    for layer, nets, wide in ((TREE, tree_top(design), 0.45), (TRUNK, design.trunk_nets, 0.9)):
        for net in nets:
            for x0, y0, x1, y1 in design.wires[net]:
                if (x0, y0) != (x1, y1):
                    line(own[layer], x0, y0, x1, y1, wide * um)
    groups = [name for name in design.components if re.fullmatch(r"g_group\[\d+\]\.u_group_clock\.u_clock_or", name)]
    if not groups:
        fail("no group clock cell")
    for name in groups:
        centre = design.box(name).center()
        own[MARKS].insert(db.Box(centre, centre).enlarged(round(1.2 * um)))
    for pin in ("clk", "test_clk"):
        if pin not in design.pins:
            fail(f"no pin {pin}")
    add_text(own[TEXT], "clk, test_clk", design.pins["clk"].x, design.die.bottom - 3 * um, 3 * um)
    outline(own[FRAMES], design.die, 0.3 * um)

    # legend
    left = design.die.right + 6 * um
    y = design.die.top - 3 * um
    add_text(own[TEXT], "standard cells by unit", left, y, 3.2 * um)
    for key, label, _ in UNITS:
        y -= 6 * um
        units[key].insert(db.Box(round(left), round(y - 1.8 * um), round(left + 3.6 * um), round(y + 1.8 * um)))
        add_text(own[TEXT], f"{label} ({cells[key]:,})", left + 5.5 * um, y, 2.8 * um)
    y -= 8 * um
    own[MACROS].insert(db.Box(round(left), round(y - 1.8 * um), round(left + 3.6 * um), round(y + 1.8 * um)))
    add_text(own[TEXT], "SRAM macro", left + 5.5 * um, y, 2.8 * um)
    y -= 6 * um
    line(own[CHANNELS], left + 1.8 * um, y - 1.8 * um, left + 1.8 * um, y + 1.8 * um, 0.25 * um)
    add_text(own[TEXT], "channel side (macro pins)", left + 5.5 * um, y, 2.8 * um)
    for layer, label, wide in ((TRUNK, "clock trunks", 0.9), (TREE, f"group trees, top {TREE_TOP_LEVELS} levels", 0.45)):
        y -= 6 * um
        line(own[layer], left, y, left + 3.6 * um, y, wide * um)
        add_text(own[TEXT], label, left + 5.5 * um, y, 2.8 * um)
    y -= 6 * um
    own[MARKS].insert(db.Box(round(left + 0.6 * um), round(y - 1.2 * um), round(left + 3.0 * um), round(y + 1.2 * um)))
    add_text(own[TEXT], "group clock cells", left + 5.5 * um, y, 2.8 * um)
    y -= 9 * um
    add_text(own[TEXT], "Numbered gates go with the unit of", left, y, 2.6 * um)
    add_text(own[TEXT], "their nearest named cells on the netlist.", left, y - 4 * um, 2.6 * um)

    styles = [(ROWS, 0xefefef, 0xefefef, 0)]
    styles += [(number, colour, colour, 0) for number, (_, _, colour) in enumerate(UNITS, 1)]
    styles += [(MACROS, 0xcdcdcd, 0x606060, 1), (CHANNELS, 0x202020, 0x202020, 0),
               (TREE, 0xff5aa8, 0xff5aa8, 0), (TRUNK, 0xd4006a, 0xd4006a, 0),
               (MARKS, None, 0x000000, 2), (FRAMES, 0x000000, 0x000000, 0), (TEXT, None, 0x000000, 1)]
    view = db.Box(design.die.left - 3 * um, design.die.bottom - 7 * um,
                  design.die.right + 98 * um, design.die.top + 3 * um)
    render(layout, top, styles, out, width, view)
    return cells


def spare_picture(design, out, width):
    layout = db.Layout()
    layout.dbu = 1.0 / design.scale
    top = layout.create_cell("spares")
    um = design.scale
    own = {number: top.shapes(layout.layer(number, 0)) for number in range(ROWS, TEXT + 1)}
    cells = top.shapes(layout.layer(1, 0))
    spares = top.shapes(layout.layer(2, 0))

    heights = sorted({y for _, y, _, _ in design.rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    rows = db.Region()
    for x, y, count, step in design.rows:
        rows.insert(db.Box(x, y, x + count * step, y + row_height))
    own[ROWS].insert(rows.merged())

    # clusters
    # A cluster is drawn as the box around its cells, grown by 1 um so that it shows at this size.
    clusters = defaultdict(list)
    for name, (macro, *_) in design.components.items():
        if design.is_macro(name):
            box = design.box(name)
            own[MACROS].insert(box)
            bank = re.match(r"g_bank\[(\d+)\]", name)
            add_text(own[TEXT], f"bank {bank.group(1)}" if bank else name, box.center().x,
                     box.center().y, 2.6 * um, db.HAlign.HAlignCenter)
        elif name.startswith(SPARE_PREFIX):
            clusters[name.split("_")[1]].append(design.box(name))
        elif not NOT_DRAWN.match(macro):
            cells.insert(design.box(name))
    if not clusters:
        fail("no spare cell in the design")
    for cluster, boxes in sorted(clusters.items()):
        frame = db.Box()
        for box in boxes:
            frame += box
        spares.insert(frame.enlarged(round(1.0 * um)))
        add_text(own[TEXT], cluster, frame.right + 1.6 * um, frame.center().y, 2.2 * um)
    outline(own[FRAMES], design.die, 0.3 * um)

    # legend
    left = design.die.right + 6 * um
    y = design.die.top - 3 * um
    add_text(own[TEXT], f"spare clusters ({len(clusters)})", left, y, 3.2 * um)
    for shapes, label in ((spares, "spare cluster"), (cells, "design cells"), (own[MACROS], "SRAM macro")):
        y -= 6 * um
        shapes.insert(db.Box(round(left), round(y - 1.8 * um), round(left + 3.6 * um), round(y + 1.8 * um)))
        add_text(own[TEXT], label, left + 5.5 * um, y, 2.8 * um)

    styles = [(ROWS, 0xf4f4f4, 0xf4f4f4, 0), (1, 0xc8c8c8, 0xc8c8c8, 0), (2, 0xe00000, 0xe00000, 0),
              (MACROS, 0xe6e6e6, 0x606060, 1), (FRAMES, 0x000000, 0x000000, 0), (TEXT, None, 0x000000, 1)]
    view = db.Box(design.die.left - 3 * um, design.die.bottom - 3 * um,
                  design.die.right + 60 * um, design.die.top + 3 * um)
    render(layout, top, styles, out, width, view)
    return len(clusters)


def routed_picture(design, gds, out, width):
    source = db.Layout()
    source.read(gds)
    chip = source.top_cell()
    scale = db.ICplxTrans(1.0 / (design.scale * source.dbu))
    um = 1.0 / source.dbu

    layout = db.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell("routed")
    die = design.die.transformed(scale)
    macros = [box.transformed(scale) for box in design.macro_boxes()]
    frames = top.shapes(layout.layer(FRAMES, 0))
    text = top.shapes(layout.layer(TEXT, 0))
    pitch_x = die.width() + round(14 * um)
    pitch_y = die.height() + round(16 * um)

    # One panel per layer, signal and clock wires only. The power grid is taken out by
    # its DEF shapes, because in the GDS it is on the same layer and datatype.
    for panel, (name, number, direction, _) in enumerate(METALS):
        shift = db.Vector((panel % 3) * pitch_x, -(panel // 3) * pitch_y)
        power = db.Region()
        for wide, x0, y0, x1, y1 in design.power[name]:
            box = db.Box(x0, y0, x1, y1).enlarged(wide // 2 if x0 == x1 else 0, wide // 2 if y0 == y1 else 0)
            # 2 nm smaller, so that no signal wire beside a strap touches it
            power.insert(box.transformed(scale).enlarged(-round(0.002 * um)))
        wires = db.Region(chip.shapes(source.layer(number, 0)))
        signal = wires.not_interacting(power)
        if signal.is_empty():
            fail(f"no signal wire on {name} in {gds}")
        top.shapes(layout.layer(number, 0)).insert(signal.moved(shift))
        for box in macros:
            outline(frames, box.moved(shift), 0.35 * um)
        outline(frames, die.moved(shift), 0.5 * um)
        add_text(text, f"{name} {direction}", die.left + shift.x, die.top + shift.y + 6 * um, 5 * um)

    styles = [(number, colour, colour, 0) for _, number, _, colour in METALS]
    styles += [(FRAMES, 0x000000, 0x000000, 0), (TEXT, None, 0x000000, 1)]
    view = db.Box(die.left - round(3 * um), die.bottom - pitch_y - round(3 * um),
                  die.right + 2 * pitch_x + round(3 * um), die.top + round(12 * um))
    render(layout, top, styles, out, width, view)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--routed-out", required=True)
    parser.add_argument("--spare-out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    design = Design(args.def_path, read_lef_sizes(args.lef))
    cells = placement_picture(design, args.out, args.width)
    print(f"layout_picture: {args.out}, {sum(cells.values())} cells, {cells['other']} not attributed")
    routed_picture(design, args.gds, args.routed_out, args.width)
    print(f"layout_picture: {args.routed_out}")
    clusters = spare_picture(design, args.spare_out, args.width)
    print(f"layout_picture: {args.spare_out}, {clusters} spare clusters")


if __name__ == "__main__":
    main()
