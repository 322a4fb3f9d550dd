#!/usr/bin/env python3
"""List the GDS layers and top-cell instances that differ between two releases of a block."""

import argparse
import fnmatch
import functools
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

try:
    import klayout.db as db
except ImportError:
    print("gds_layers: this python has no klayout.db module (try $PYTHON_EXE)", file=sys.stderr)
    sys.exit(2)

KIT = os.environ.get("KIT", "/opt/orfs/flow/platforms/asap7")
NAME_PROPERTY = 1
SIDES = {}


class CannotRun(Exception):
    pass


def layer_key(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text or "")
    return (int(match.group(1)), int(match.group(2))) if match else None


def layer_names(tech_path):
    try:
        with open(tech_path) as handle:
            tech = db.Technology.technology_from_xml(handle.read())
    except (OSError, RuntimeError) as error:
        raise CannotRun(f"cannot read the technology file {tech_path}: {error}")
    names = {}

    # display names from the layer properties
    properties = tech.layer_properties_file
    if properties:
        if not os.path.isabs(properties):
            properties = os.path.join(os.path.dirname(os.path.abspath(tech_path)), properties)
        try:
            root = ElementTree.parse(properties).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CannotRun(f"cannot read the layer properties {properties}: {error}")
        for node in root.iter("properties"):
            key = layer_key((node.findtext("source") or "").split("@")[0])
            words = re.sub(r"^\s*\d+\s*/\s*\d+", "", node.findtext("name") or "").split()
            if key is None or not words:
                continue
            if words[-1].lower() == "drawing":
                words = words[:-1]
            name = " ".join(words[:-1]) + "." + words[-1].lower() if len(words) > 1 else words[0]
            names.setdefault(key, name)

    # the LEF/DEF layer map covers a few layers the properties lack (29/0, 235/0)
    options = tech.load_layout_options
    config = options.lefdef_config
    for line in config.layer_map.to_string().splitlines():
        name, _, target = line.partition(" : ")
        key = layer_key(target)
        if key is not None and name.strip():
            names.setdefault(key, name.strip())
    return names


def read_side(path, top):
    if not os.path.isfile(path):
        raise CannotRun(f"no such file: {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not layout.has_cell(top):
        tops = ", ".join(layout.cell(index).name for index in layout.each_top_cell()) or "none"
        raise CannotRun(f"{path} has no cell {top} (top cells: {tops})")
    return layout, layout.cell(top)


@functools.cache
def deep_store():
    store = db.DeepShapeStore()
    # the deep xor of a block with a million top-level instances hardly gains from more
    # threads, so the workers take one layer each and one thread each
    store.threads = 1
    return store


def compare_layer(key):
    store = deep_store()
    regions = []
    texts = []
    for side in ("old", "new"):
        layout, cell = SIDES[side]
        index = layout.find_layer(*key)
        regions.append(db.Region(cell.begin_shapes_rec(index), store))
        texts.append(db.Texts(cell.begin_shapes_rec(index), store))

    difference = regions[0] ^ regions[1]
    result = {
        "key": key,
        "shapes": (regions[0].count(), regions[1].count()),
        "differs": not difference.is_empty(),
        "area": difference.area(),
        "texts": (texts[0].count(), texts[1].count()),
        "text_changes": (0, 0),
    }

    # texts become small boxes that carry their string, so a renamed label counts as changed
    if any(result["texts"]):
        boxes = [collection.polygons(1, NAME_PROPERTY) for collection in texts]
        same = db.Region.SamePropertiesConstraint
        result["text_changes"] = (boxes[0].not_(boxes[1], same).count(), boxes[1].not_(boxes[0], same).count())
    return result


def instance_table(layout, cell):
    masters = {child.cell_index(): child.name for child in layout.each_cell()}
    named = {}
    unnamed = Counter()
    for instance in cell.each_inst():
        placement = instance.dcplx_trans.to_s()
        if instance.is_regular_array():
            placement += f" array {instance.na}x{instance.nb} {instance.da} {instance.db}"
        entry = (masters[instance.cell_index], placement)
        name = instance.property(NAME_PROPERTY)
        if name is None or str(name) in named:
            unnamed[entry] += 1
        else:
            named[str(name)] = entry
    return named, unnamed


def compare_instances(old, new):
    old_named, old_unnamed = old
    new_named, new_unnamed = new
    changes = {
        "added": [(name, new_named[name], None) for name in sorted(new_named.keys() - old_named.keys())],
        "removed": [(name, old_named[name], None) for name in sorted(old_named.keys() - new_named.keys())],
        "moved": [],
        "remastered": [],
    }
    for name in sorted(old_named.keys() & new_named.keys()):
        before = old_named[name]
        after = new_named[name]
        if before[0] != after[0]:
            changes["remastered"].append((name, before, after))
        elif before[1] != after[1]:
            changes["moved"].append((name, before, after))
    changes["unnamed added"] = [("-", entry, None) for entry in (new_unnamed - old_unnamed).elements()]
    changes["unnamed removed"] = [("-", entry, None) for entry in (old_unnamed - new_unnamed).elements()]
    return changes


def print_instances(top, counts, changes, limit):
    print(f"\ninstances of {top}: {counts[0]} old, {counts[1]} new")
    for kind, items in changes.items():
        masters = Counter(before[0] for _, before, _ in items)
        common = ", ".join(f"{master} {count}" for master, count in masters.most_common(4))
        more = ", ..." if len(masters) > 4 else ""
        print(f"  {kind:<16}{len(items):>8}  {common}{more}".rstrip())
    for kind, items in changes.items():
        for name, before, after in items[:limit]:
            if after is None:
                print(f"    {kind:<16}{name}  {before[0]}  {before[1]}")
            elif kind == "remastered":
                print(f"    {kind:<16}{name}  {before[0]} -> {after[0]}  {after[1]}")
            else:
                print(f"    {kind:<16}{name}  {before[0]}  {before[1]} -> {after[1]}")
        if len(items) > limit:
            print(f"    {kind:<16}... {len(items) - limit} more")


def allowed_layer(key, name, patterns):
    for pattern in patterns:
        if pattern in (f"{key[0]}/{key[1]}", str(key[0])):
            return True
        if name and fnmatch.fnmatchcase(name.lower(), pattern.lower()):
            return True
    return False


def check_patterns(patterns, names):
    for pattern in patterns:
        if layer_key(pattern) or pattern.isdigit():
            continue
        if not any(fnmatch.fnmatchcase(name.lower(), pattern.lower()) for name in names.values()):
            raise CannotRun(f"--expect-only {pattern} matches no layer name in the technology")


def label(key, names):
    return f"{key[0]}/{key[1]} {names.get(key, '')}".strip()


def run(args):
    start = time.time()
    names = layer_names(args.tech)
    if args.expect_only is not None:
        check_patterns(args.expect_only, names)

    # both layouts stay in memory so forked workers share them
    SIDES["old"] = read_side(args.old, args.top)
    SIDES["new"] = read_side(args.new, args.top)
    if abs(SIDES["old"][0].dbu - SIDES["new"][0].dbu) > 1e-12:
        raise CannotRun(f"database units differ: {SIDES['old'][0].dbu} um old, {SIDES['new'][0].dbu} um new")
    dbu = SIDES["old"][0].dbu

    # every layer of either file, created empty where missing
    present = {}
    for side, (layout, _) in SIDES.items():
        for info in layout.layer_infos():
            present.setdefault((info.layer, info.datatype), set()).add(side)
    if not present:
        raise CannotRun("neither file contains any layer")
    for layout, _ in SIDES.values():
        for key in present:
            if layout.find_layer(*key) is None:
                layout.insert_layer(db.LayerInfo(*key))
        layout.update()
    keys = sorted(present)

    # layer xor in workers, instances here meanwhile
    if args.jobs > 1:
        context = multiprocessing.get_context("fork")
        with ProcessPoolExecutor(min(args.jobs, len(keys)), mp_context=context) as pool:
            futures = [pool.submit(compare_layer, key) for key in keys]
            tables = [instance_table(layout, cell) for layout, cell in SIDES.values()]
            results = [future.result() for future in futures]
    else:
        tables = [instance_table(layout, cell) for layout, cell in SIDES.values()]
        results = [compare_layer(key) for key in keys]

    if not any(sum(result["shapes"]) + sum(result["texts"]) for result in results):
        raise CannotRun(f"cell {args.top} holds no shapes in either file")

    print(f"old {args.old}")
    print(f"new {args.new}")
    print(f"top {args.top}, dbu {dbu} um, {len(keys)} layers\n")
    print(f"{'layer':<8}{'name':<12}{'old shapes':>12}{'new shapes':>12}{'xor um2':>14}"
          f"{'old texts':>11}{'new texts':>11}  result")
    changed = []
    relabelled = []
    for result in results:
        key = result["key"]
        notes = ["differs" if result["differs"] else "same"]
        if len(present[key]) == 1:
            notes.append(f"layer only in {next(iter(present[key]))}")
        if any(result["text_changes"]):
            notes.append("texts differ ({} old only, {} new only)".format(*result["text_changes"]))
            relabelled.append(key)
        if result["differs"]:
            changed.append(key)
        area = result["area"] * dbu * dbu
        layer = f"{key[0]}/{key[1]}"
        print(f"{layer:<8}{names.get(key, '-'):<12}"
              f"{result['shapes'][0]:>12}{result['shapes'][1]:>12}{area:>14.6g}"
              f"{result['texts'][0]:>11}{result['texts'][1]:>11}  {', '.join(notes)}")

    counts = [len(named) + sum(unnamed.values()) for named, unnamed in tables]
    print_instances(args.top, counts, compare_instances(*tables), args.list)

    print()
    print("texts differ on: " + (", ".join(label(key, names) for key in relabelled) or "none"))
    print(f"layers differ ({len(changed)}): " + (", ".join(label(key, names) for key in changed) or "none"))
    print(f"compared in {time.time() - start:.1f} s")

    if args.expect_only is None:
        return 0
    outside = [key for key in changed if not allowed_layer(key, names.get(key), args.expect_only)]
    if outside:
        print(f"FAIL: layers outside --expect-only {' '.join(args.expect_only)} differ ({len(outside)}): "
              + ", ".join(label(key, names) for key in outside))
        return 1
    print(f"PASS: only layers within --expect-only {' '.join(args.expect_only)} differ")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the later release")
    parser.add_argument("--top", required=True, help="top cell, the same name in both files")
    parser.add_argument("--expect-only", nargs="+", metavar="LAYER",
                        help="exit 1 if a layer outside these differs; each is L/D, a layer number for "
                             "every datatype, or a name pattern such as M3 or 'M*' (quoted)")
    parser.add_argument("--tech", default=os.path.join(KIT, "KLayout", "asap7.lyt"),
                        help="KLayout technology file that names the layers (default: the kit's)")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes, one layer at a time each")
    parser.add_argument("--list", type=int, default=10, help="instances listed per kind of change")
    args = parser.parse_args()
    if args.jobs < 1:
        parser.error("--jobs must be at least 1")

    try:
        return run(args)
    except CannotRun as error:
        print(f"gds_layers: {error}; nothing was compared", file=sys.stderr)
    except Exception as error:
        print(f"gds_layers: comparison failed ({type(error).__name__}: {error}); nothing was compared",
              file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
