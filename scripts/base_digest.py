#!/usr/bin/env python3
"""Digest of a layout's base layers and instance placement, and its check against a committed digest."""

import argparse
import hashlib
import heapq
import os
import re
import sys
import time
from collections import defaultdict

import klayout.db as db

FORMAT = "base digest 1"


class DigestError(Exception):
    pass


def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def shape_record(shape):
    # Boxes, paths and polygons all become normalized polygons, so that a shape is hashed by
    # the area it draws and not by the GDS record that holds it.
    if shape.is_text():
        text = shape.text
        return f"T {text.string!r} {text.trans}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return f"P {shape.polygon}"
    raise DigestError(f"cannot hash a shape of type {shape.type()} in {shape.cell.name}")


def member_record(trans):
    # Every instance, simple or not, is written as its complex transformation, so that one
    # placement has exactly one record.
    trans = db.ICplxTrans(trans)
    return f"{int(trans.is_mirror())} {trans.angle!r} {trans.mag!r} {trans.disp.x} {trans.disp.y}"


def layer_digests(layout, top, base_layers):
    """Shape count and SHA-256 of every base layer over the whole hierarchy under top.

    A cell's digest of a layer is that of its own shapes in its own coordinates and of the
    placements of its children, grouped by the children's digests, so equal digests mean equal
    flattened shapes, and the instances are read once whatever the number of layers.
    """
    indexes = {(info.layer, info.datatype): index
               for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}
    under_top = set(top.called_cells()) | {top.cell_index()}
    digests = {key: {} for key in base_layers}
    counts = {key: {} for key in base_layers}

    # own shapes
    for key in base_layers:
        if key not in indexes:
            continue
        for cell_index in under_top:
            shapes = layout.cell(cell_index).shapes(indexes[key])
            if shapes.is_empty():
                continue
            records = sorted(shape_record(shape) for shape in shapes.each())
            digests[key][cell_index] = sha(["own"] + records)
            counts[key][cell_index] = len(records)

    # placements of every cell that holds a base shape at any depth, by parent
    holders = set()
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in under_top:
            continue
        cell = layout.cell(cell_index)
        if any(cell_index in counts[key] for key in base_layers) \
                or any(child in holders for child in cell.each_child_cell()):
            holders.add(cell_index)
    placements = defaultdict(list)
    for child in holders:
        for parent in layout.cell(child).each_parent_inst():
            if parent.parent_cell_index() not in under_top:
                continue
            array = parent.child_inst().cell_inst
            members = array.each_cplx_trans() if array.is_complex() else array.each_trans()
            placements[parent.parent_cell_index(), child].extend(member_record(trans) for trans in members)
    children = defaultdict(list)
    for (parent, child), records in placements.items():
        records.sort()
        children[parent].append(child)

    # bottom up through the hierarchy
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in holders and cell_index != top.cell_index():
            continue
        for key in base_layers:
            by_content = defaultdict(list)
            for child in children[cell_index]:
                if counts[key].get(child):
                    by_content[digests[key][child]].append(child)
            if not by_content:
                continue
            lines = [f"own {digests[key].get(cell_index, '-')}"]
            count = counts[key].get(cell_index, 0)
            for content in sorted(by_content):
                groups = [placements[cell_index, child] for child in by_content[content]]
                members = groups[0] if len(groups) == 1 else list(heapq.merge(*groups))
                lines.append(f"{content} {len(members)} {sha(members)}")
                count += len(members) * counts[key][by_content[content][0]]
            digests[key][cell_index] = sha(lines)
            counts[key][cell_index] = count

    empty = sha([])
    return {key: (counts[key].get(top.cell_index(), 0), digests[key].get(top.cell_index(), empty))
            for key in base_layers}


def instance_digest(placements):
    """Count and SHA-256 of every component's master, place and orientation."""
    lines = sorted(f"{name} {' '.join(place)}" for name, place in placements.items())
    return len(lines), sha(lines)


def make_digest(layout, top, base_names, placements):
    digest = {"top": top.name, "dbu": repr(layout.dbu), "layers": {}}
    for key, (count, value) in layer_digests(layout, top, sorted(base_names)).items():
        digest["layers"][key] = (base_names[key], count, value)
    digest["instances"] = instance_digest(placements)
    return digest


def write_digest(digest, path, header):
    with open(path + ".new", "w") as out:
        out.write(f"# {header}\n")
        out.write(f"{FORMAT}\n")
        out.write(f"top {digest['top']}\n")
        out.write(f"dbu {digest['dbu']}\n")
        for (layer, datatype), (family, count, value) in sorted(digest["layers"].items()):
            out.write(f"layer {layer}/{datatype} {family} {count} {value}\n")
        count, value = digest["instances"]
        out.write(f"instances {count} {value}\n")
    os.replace(path + ".new", path)


def read_digest(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DigestError(f"cannot read the digest: {error}")
    if len(lines) < 2 or not lines[0].startswith("# ") or lines[1] != FORMAT:
        raise DigestError(f"{path} is not a base digest")
    digest = {"header": lines[0][2:], "layers": {}}
    for number, line in enumerate(lines[2:], 3):
        words = line.split()
        if len(words) == 2 and words[0] in ("top", "dbu") and words[0] not in digest:
            digest[words[0]] = words[1]
        elif len(words) == 5 and words[0] == "layer" and re.fullmatch(r"\d+/\d+", words[1]) \
                and words[3].isdigit() and re.fullmatch(r"[0-9a-f]{64}", words[4]):
            key = tuple(int(part) for part in words[1].split("/"))
            if key in digest["layers"]:
                raise DigestError(f"{path}:{number}: layer {words[1]} twice")
            digest["layers"][key] = (words[2], int(words[3]), words[4])
        elif len(words) == 3 and words[0] == "instances" and "instances" not in digest \
                and words[1].isdigit() and re.fullmatch(r"[0-9a-f]{64}", words[2]):
            digest["instances"] = (int(words[1]), words[2])
        else:
            raise DigestError(f"{path}:{number}: cannot read {line[:80]!r}")
    for field in ("top", "dbu", "instances"):
        if field not in digest:
            raise DigestError(f"{path} has no {field} line")
    if not digest["layers"]:
        raise DigestError(f"{path} has no base layer")
    return digest


def compare_digests(committed, built):
    """Rows of both digests side by side, one a layer and the instances last, and the differences."""
    rows = []
    failures = []
    for field in ("top", "dbu"):
        if committed[field] != built[field]:
            failures.append(f"{field} is {built[field]}, not {committed[field]} as in the digest")
    for key in sorted(set(committed["layers"]) | set(built["layers"])):
        family, old_count, old_value = committed["layers"].get(key, (None, 0, None))
        new_family, new_count, new_value = built["layers"].get(key, (family, 0, None))
        if old_value is None:
            result = "not in the digest"
        elif new_value is None:
            result = "not in the layer table"
        else:
            result = "equal" if old_value == new_value else "differs"
        label = f"{key[0]}/{key[1]}"
        rows.append((label, family or new_family, old_count, new_count, result))
        if result != "equal":
            failures.append(f"layer {label} ({family or new_family}) {result}: {new_count} shapes, "
                            f"{old_count} in the digest")
    old_count, old_value = committed["instances"]
    new_count, new_value = built["instances"]
    result = "equal" if old_value == new_value else "differs"
    rows.append(("instances", "", old_count, new_count, result))
    if result != "equal":
        failures.append(f"instances differ from the digest in master, place or orientation: "
                        f"{new_count} components, {old_count} in the digest")
    return rows, failures


def table(rows):
    lines = [f"{'layer':<9} {'name':<10} {'digest count':>12} {'built count':>12}  result"]
    lines += [f"{label:<9} {family:<10} {old:>12} {new:>12}  {result}" for label, family, old, new, result in rows]
    return "\n".join(lines)


def build_digest(args, names):
    # base_check imports this module, so its readers are imported when they are first needed.
    from base_check import def_section, is_upper, placement, read_layout

    layout, top = read_layout(args.gds, args.top)
    unknown = sorted({(info.layer, info.datatype) for info in layout.layer_infos()} - set(names))
    if unknown:
        raise DigestError("layers not in the kit's layer table: "
                          + " ".join(f"{layer}/{datatype}" for layer, datatype in unknown))
    base_names = {key: family for key, family in names.items() if not is_upper(family)}
    components = def_section(args.def_file, "COMPONENTS")
    placements = {name: placement(statement, name, args.def_file) for name, statement in components.items()}
    return make_digest(layout, top, base_names, placements)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("write", "check"))
    parser.add_argument("--lyp", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--digest", required=True, help="the digest to write or to check against")
    parser.add_argument("--key", help="stage key of the database (write)")
    parser.add_argument("--release", help="release whose database is read (write)")
    parser.add_argument("--release-key", help="first digits of that release's stage key (write)")
    args = parser.parse_args()

    from base_check import CheckError, layer_names

    start = time.time()
    failures = []
    try:
        names = layer_names(args.lyp, args.lyt)
        if args.mode == "write":
            if not (args.key and args.release and args.release_key):
                raise DigestError("write needs --key, --release and --release-key")
            try:
                key = open(args.key).read().split()[0][:12]
            except (OSError, IndexError) as error:
                raise DigestError(f"cannot read the stage key {args.key}: {error}")
            if key != args.release_key:
                raise DigestError(f"the database has key {key}, not release {args.release}'s {args.release_key}")
            built = build_digest(args, names)
            write_digest(built, args.digest,
                         f"Generated by make base-digest (scripts/base_digest.py) from release {args.release}'s "
                         f"database, key {key}. Do not edit.")
            for (layer, datatype), (family, count, _) in sorted(built["layers"].items()):
                print(f"{layer:>3}/{datatype:<4} {family:<10} {count:>10}")
            print(f"instances {built['instances'][0]}")
            print(f"base digest: wrote {args.digest} in {time.time() - start:.0f} s")
            return 0
        committed = read_digest(args.digest)
        print(f"digest {args.digest}: {committed['header']}")
        rows, failures = compare_digests(committed, build_digest(args, names))
        print(table(rows))
    except (CheckError, DigestError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"base digest {args.mode}: {'FAIL' if failures else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
