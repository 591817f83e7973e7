#!/usr/bin/env python3
"""Hold a metal-only ECO to the release's base layers and placement, and count what changed above."""

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

import base_digest

UPPER = re.compile(r"[MV][1-9]")


class CheckError(Exception):
    pass


def layer_names(lyp_path, lyt_path):
    """GDS layer and datatype to the name of its layer, from the kit's layer properties and map."""
    names = {}

    def add(source, name, where):
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not match:
            raise CheckError(f"{where}: cannot read the layer {source!r} of {name}")
        key = (int(match.group(1)), int(match.group(2)))
        # The properties name a layer as "1 / 0 well drawing", the map as "M1.PIN".
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).split()
        family = words[0].split(".")[0] if words else ""
        if not family:
            raise CheckError(f"{where}: layer {source} has no name")
        if key in names and is_upper(names[key]) != is_upper(family):
            raise CheckError(f"{where}: layer {source} is {names[key]} and {family}")
        names.setdefault(key, family)

    try:
        properties = ElementTree.parse(lyp_path).getroot()
        technology = ElementTree.parse(lyt_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer table: {error}")
    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'([^':]+):\s*([^']+)'", layer_map)
    if not entries:
        raise CheckError(f"{lyt_path}: no LEF/DEF layer map")
    for name, source in entries:
        add(source, name.strip(), lyt_path)
    # The properties leave the die area's layer unnamed; the map names it.
    for entry in properties.iter("properties"):
        source = entry.findtext("source")
        name = entry.findtext("name") or ""
        if source is None:
            raise CheckError(f"{lyp_path}: an entry without a source")
        add(source, name or "unnamed", lyp_path)
    return names


def is_upper(family):
    return bool(UPPER.fullmatch(family))


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    return layout, top


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def tiled_xor(sides, dbu, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(50, 50)
    for name, (top, index) in zip(("release", "eco"), sides):
        if top:
            processor.input(name, top.begin_shapes_rec(index))
        else:
            processor.input(name, db.Region())
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, release ^ eco)")
    processor.execute("upper layer XOR")
    # Pieces of one polygon cut at tile borders are joined again before they are counted.
    return difference.merged()


def def_section(path, section):
    """The statements of one DEF section, by name, as they are written."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    match = re.search(rf"^\s*{section}\s+(\d+)\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no {section} section")
    statements = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            # Routing lines of a net end in ';' only at the end of the net, so a piece
            # that does not start a statement belongs to the one before.
            if section == "COMPONENTS" or not statements:
                raise CheckError(f"{path}: cannot read {section} statement {statement.strip()[:80]!r}")
            last = next(reversed(statements))
            statements[last] += ";" + " ".join(words)
            continue
        if words[1] in statements:
            raise CheckError(f"{path}: {words[1]} twice in {section}")
        statements[words[1]] = " ".join(words[2:])
    if section == "COMPONENTS" and len(statements) != int(match.group(1)):
        raise CheckError(f"{path}: {section} holds {len(statements)} statements, not {match.group(1)}")
    return statements


def placement(statement, name, path):
    words = statement.split()
    master = words[0] if words else ""
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            if len(words) < at + 6 or words[at + 1] != "(" or words[at + 4] != ")":
                raise CheckError(f"{path}: cannot read the place of {name}: {statement[:80]!r}")
            return master, status, words[at + 2], words[at + 3], words[at + 5]
    if "UNPLACED" in words:
        return master, "UNPLACED"
    raise CheckError(f"{path}: {name} has no place: {statement[:80]!r}")


def compare_placement(release_def, eco_def, release, eco, failures):
    changes = []
    for name, statement in release.items():
        if name not in eco:
            changes.append(f"{name} removed")
        elif placement(statement, name, release_def) != placement(eco[name], name, eco_def):
            changes.append(f"{name}: {' '.join(placement(statement, name, release_def))} "
                           f"became {' '.join(placement(eco[name], name, eco_def))}")
    changes += [f"{name} added" for name in eco if name not in release]
    print(f"components: {len(release)} in the release, {len(eco)} in the ECO, {len(changes)} changed")
    for change in changes[:10]:
        print(f"  {change}")
    if changes:
        failures.append(f"{len(changes)} components changed master, place or orientation, such as {changes[0]}")


def compare_wiring(release_def, eco_def):
    for section in ("NETS", "SPECIALNETS"):
        release = def_section(release_def, section)
        eco = def_section(eco_def, section)
        rewired = sorted(name for name in release if name in eco and release[name] != eco[name])
        added = sorted(set(eco) - set(release))
        removed = sorted(set(release) - set(eco))
        print(f"{section.lower()}: {len(rewired)} with other wiring or pins, {len(added)} added, "
              f"{len(removed)} removed")
        for label, names in (("rewired", rewired), ("added", added), ("removed", removed)):
            if names:
                shown = " ".join(names[:8]) + (" ..." if len(names) > 8 else "")
                print(f"  {label}: {shown}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lyp", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--release-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--digest", required=True, help="the committed digest of the released base layers")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    failures = []
    start = time.time()
    try:
        names = layer_names(args.lyp, args.lyt)
        release, release_top = read_layout(args.release_gds, args.top)
        eco, eco_top = read_layout(args.eco_gds, args.top)
        if release.dbu != eco.dbu:
            raise CheckError(f"database units differ: {release.dbu} and {eco.dbu}")
        release_layers = layers_of(release)
        eco_layers = layers_of(eco)
        unknown = sorted((set(release_layers) | set(eco_layers)) - set(names))
        if unknown:
            raise CheckError("layers not in the kit's layer table: "
                             + " ".join(f"{layer}/{datatype}" for layer, datatype in unknown))

        # Base layers come from the cells alone, so the deep store compares them cell by cell
        # and flattens only where the two hierarchies part. The upper layers are mostly flat
        # wiring in the top cell, which tiles on several threads compare faster.
        store = db.DeepShapeStore()
        store.threads = args.threads
        print(f"{'layer':<8} {'name':<10} {'kind':<6} {'xor polygons':>12} {'xor area um2':>14}")
        for key in sorted(set(release_layers) | set(eco_layers)):
            family = names[key]
            kind = "upper" if is_upper(family) else "base"
            sides = [(top, layers[key]) if key in layers else (None, None)
                     for top, layers in ((release_top, release_layers), (eco_top, eco_layers))]
            if kind == "base":
                regions = [db.Region(top.begin_shapes_rec(index), store) if top else db.Region()
                           for top, index in sides]
                difference = regions[0] ^ regions[1]
            else:
                difference = tiled_xor(sides, release.dbu, args.threads)
            count = difference.count()
            area = difference.area() * release.dbu * release.dbu
            print(f"{key[0]:>3}/{key[1]:<4} {family:<10} {kind:<6} {count:>12} {area:>14.4f}")
            if kind == "base" and count:
                failures.append(f"base layer {key[0]}/{key[1]} ({family}) differs in {count} polygons, "
                                f"{area:.4f} um2")

        release_components = def_section(args.release_def, "COMPONENTS")
        eco_components = def_section(args.eco_def, "COMPONENTS")
        compare_placement(args.release_def, args.eco_def, release_components, eco_components, failures)
        compare_wiring(args.release_def, args.eco_def)

        # The release GDS above is a rebuild, and a rebuild that differs from the masks would
        # pass the XOR with an ECO made on it, so the ECO is also held to the committed digest.
        committed = base_digest.read_digest(args.digest)
        base_names = {key: family for key, family in names.items() if not is_upper(family)}
        placements = {name: placement(statement, name, args.eco_def) for name, statement in eco_components.items()}
        rows, differences = base_digest.compare_digests(
            committed, base_digest.make_digest(eco, eco_top, base_names, placements))
        equal = [row for row in rows[:-1] if row[-1] == "equal"]
        print(f"digest {args.digest}: {committed['header']}")
        instances = "equal" if rows[-1][-1] == "equal" else "differ"
        print(f"digest: {len(equal)} of {len(rows) - 1} base layers equal, instances {instances}")
        if differences:
            print(base_digest.table(row for row in rows if row[-1] != "equal"))
        failures += differences
    except (CheckError, base_digest.DigestError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"base check: {verdict} in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
