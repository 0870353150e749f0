"""mou GDS layer comparison"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
TILE_SIZE = 20.0
ORIENTATIONS = ("r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135")
SHOWN = 20

lines = []


def say(text):
    print(f"layers: {text}", flush=True)
    lines.append(f"layers: {text}")


def stop(text):
    say(f"FAIL {text}")
    raise SystemExit(1)


class LayerMap:
    """Names of each layer/datatype, from the layer properties that the technology file names and
    from its LEF/DEF layer map, with the names that an allow list can use for them."""

    def __init__(self, tech_file):
        try:
            tech = ElementTree.parse(tech_file).getroot()
            properties_file = Path(tech_file).parent / (tech.findtext("layer-properties_file") or "")
            properties = ElementTree.parse(properties_file).getroot()
        except (OSError, ElementTree.ParseError) as error:
            stop(f"cannot read the layer map of {tech_file}: {error}")
        self.names = {}

        # Read the layer properties, whose names start with the numbers
        for node in properties.iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").strip()
            if source and name:
                self.names.setdefault((int(source.group(1)), int(source.group(2))), []).append(name)

        # Add the LEF/DEF names, which cover the die area outline too
        layer_map = tech.findtext("reader-options/lefdef/layer-map") or ""
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
            self.names.setdefault((int(layer), int(datatype)), []).append(name)
        if not self.names:
            stop(f"the layer map of {tech_file} names no layer")
        say(f"layer map of {tech_file} and {properties_file.name}, {len(self.names)} layers named")

    def name(self, key):
        names = self.names.get(key)
        return f"{names[0]} {key[0]}/{key[1]}" if names else f"{key[0]}/{key[1]}"

    def aliases(self, key):
        found = {f"{key[0]}/{key[1]}"}
        for name in self.names.get(key, []):
            found.add(name.lower())
            found.add(name.split(".")[0].lower())
            words = name.lower().split()
            if len(words) > 1 and words[-1] in PURPOSES:
                found.add(" ".join(words[:-1]))
        return found


def read(path, top_name):
    if not Path(path).is_file():
        stop(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        stop(f"no cell {top_name} in {path}")
    say(f"read {path}, {top.child_instances()} instances in {top_name}, {layout.cells()} cells")
    return layout, top


def placements(cell):
    found = Counter()
    for instance in cell.each_inst():
        name = instance.cell.name
        if instance.is_regular_array():
            for trans in instance.cell_inst.each_cplx_trans():
                found[(name, trans)] += 1
        else:
            found[(name, instance.cplx_trans)] += 1
    return found


def labels(cell, layer):
    found = Counter()
    for shape in cell.shapes(layer).each(db.Shapes.STexts):
        found[(shape.text_string, str(shape.text_trans))] += 1
    return found


def place(trans, dbu):
    return f"{ORIENTATIONS[trans.rot()]} ({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f})"


def pair(removed, added):
    """Moved and replaced instances, and the removed and added ones that nothing joins."""
    pairs = []

    # Join a removed and an added cell at the same place first, which is a replaced cell
    by_place = {}
    for item in added:
        by_place.setdefault(item[1], []).append(item)
    unpaired = []
    for item in removed:
        match = by_place.get(item[1])
        if match:
            pairs.append((item, match.pop()))
        else:
            unpaired.append(item)
    added = [item for items in by_place.values() for item in items]

    # Then join each remaining removed cell to the nearest added cell of its master.
    # Layouts that differ in many cells are left unpaired, to keep the search short.
    if len(unpaired) * len(added) > 1000000:
        return pairs, unpaired, added
    by_master = {}
    for item in added:
        by_master.setdefault(item[0], []).append(item)
    removed = []
    for item in unpaired:
        candidates = by_master.get(item[0])
        if not candidates:
            removed.append(item)
            continue
        other = min(candidates, key=lambda candidate: (candidate[1].disp - item[1].disp).sq_length())
        candidates.remove(other)
        pairs.append((item, other))
    added = [item for items in by_master.values() for item in items]
    return pairs, removed, added


def main(args):
    started = time.time()

    # Read the layer map and check the allow list against it
    if not args.tech:
        stop("no technology file, and FLOW_HOME is not set")
    layer_map = LayerMap(args.tech)
    allowed = set()
    for entry in filter(None, (entry.strip().lower() for entry in args.allow.split(","))):
        keys = {key for key in layer_map.names if entry in layer_map.aliases(key)}
        if not keys:
            stop(f"the allow list names {entry}, which is no layer of the map")
        allowed |= keys
    say("allowed to differ: " + (", ".join(layer_map.name(key) for key in sorted(allowed)) or "nothing"))

    # Read both layouts
    base, base_top = read(args.base, args.top)
    revised, revised_top = read(args.revised, args.top)
    if abs(base.dbu - revised.dbu) > 1e-12:
        stop(f"database units differ, {base.dbu} against {revised.dbu} um")
    dbu = base.dbu
    keys = sorted({(info.layer, info.datatype) for layout in (base, revised) for info in layout.layer_infos()})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in layer_map.names]
    if unnamed:
        stop(f"the layer map names no layer {', '.join(unnamed)}")
    say(f"reading took {time.time() - started:.1f} s")

    # XOR every layer of the flat top cells in tiles
    start = time.time()
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = dbu
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    differences = {}
    for number, key in enumerate(keys):
        info = db.LayerInfo(*key)
        processor.input(f"base{number}", base_top.begin_shapes_rec(base.layer(info)))
        processor.input(f"revised{number}", revised_top.begin_shapes_rec(revised.layer(info)))
        differences[key] = db.Region()
        processor.output(f"xor{number}", differences[key])
        processor.queue(f"_output(xor{number}, base{number} ^ revised{number})")
    processor.execute("layer XOR")
    for region in differences.values():
        region.merge()
    say(f"XOR of {len(keys)} layers took {time.time() - start:.1f} s on {args.threads} threads")

    # Compare the placements and the labels of every cell that both top cells use
    start = time.time()
    names = {}
    for layout, top in ((base, base_top), (revised, revised_top)):
        for index in [top.cell_index(), *top.called_cells()]:
            names.setdefault(layout.cell(index).name, []).append(layout)
    touched = {}

    def layers_of(layout, name):
        if (id(layout), name) not in touched:
            cell = layout.cell(name)
            touched[(id(layout), name)] = {key for key in keys if not cell.bbox(layout.layer(db.LayerInfo(*key))).empty()}
        return touched[(id(layout), name)]

    changes = []
    changed_area = db.Region()
    kinds = Counter()
    changed_layers = Counter()
    label_changes = Counter()
    for name, layouts in sorted(names.items()):
        if len(layouts) < 2:
            continue
        where = "" if name == args.top else f" in cell {name}"
        before, after = placements(base.cell(name)), placements(revised.cell(name))
        removed = [item for item, count in (before - after).items() for _ in range(count)]
        added = [item for item, count in (after - before).items() for _ in range(count)]
        pairs, removed, added = pair(removed, added)
        kinds.update(moved=sum(old[0] == new[0] for old, new in pairs), removed=len(removed), added=len(added))
        kinds.update(replaced=sum(old[0] != new[0] for old, new in pairs))

        # Keep the outlines of changed cells in the top, to tell their XOR from that of other edits
        if name == args.top:
            for layout, items in ((base, [old for old, _ in pairs] + removed), (revised, [new for _, new in pairs] + added)):
                for cell_name, trans in items:
                    changed_area.insert(layout.cell(cell_name).bbox().transformed(trans))

        for old, new in pairs:
            layers = layers_of(base, old[0]) | layers_of(revised, new[0])
            if old[0] == new[0]:
                changes.append((f"instance {old[0]}{where} moved from {place(old[1], dbu)} to {place(new[1], dbu)}", layers))
            else:
                changes.append((f"instance {old[0]}{where} at {place(old[1], dbu)} replaced by {new[0]}", layers))
        for old in removed:
            changes.append((f"instance {old[0]}{where} removed at {place(old[1], dbu)}", layers_of(base, old[0])))
        for new in added:
            changes.append((f"instance {new[0]}{where} added at {place(new[1], dbu)}", layers_of(revised, new[0])))
        for key in keys:
            info = db.LayerInfo(*key)
            old_labels = labels(base.cell(name), base.layer(info))
            new_labels = labels(revised.cell(name), revised.layer(info))
            label_changes[key] += sum(((old_labels - new_labels) + (new_labels - old_labels)).values())
    # A via cell is only its own shapes, which the XOR of the flattened top already holds, so its layers
    # count as changed where that XOR differs. A standard cell counts on every layer that it carries.
    changes = [(change, {key for key in layers if not differences[key].is_empty()}
                if change.startswith("instance VIA") else layers) for change, layers in changes]
    for _, layers in changes:
        changed_layers.update(layers)
    say(f"compared placements and labels of {len(names)} cells in {time.time() - start:.1f} s, "
        f"{len(changes)} instance changes")
    say(", ".join(f"{kinds[kind]} {kind}" for kind in ("moved", "replaced", "removed", "added")))

    # Report each differing layer, then the instance changes
    differing = [key for key in keys if not differences[key].is_empty() or changed_layers[key] or label_changes[key]]
    refused = [key for key in differing if key not in allowed]
    for key in differing:
        region = differences[key]
        elsewhere = (region - changed_area).area() * dbu * dbu
        text = (f"{layer_map.name(key)} differs, XOR area {region.area() * dbu * dbu:.6g} um2 in {region.count()} polygons, "
                f"{elsewhere:.6g} um2 of it outside changed instances, {changed_layers[key]} instance changes, "
                f"{label_changes[key]} label changes")
        say(f"FAIL {text}, outside the allow list" if key in refused else f"{text}, allowed")
    for number, (change, layers) in enumerate(changes):
        outside = sorted(layers - allowed)
        if outside:
            more = f" and {len(outside) - 3} more" if len(outside) > 3 else ""
            change = (f"FAIL {change}, which carries {', '.join(layer_map.name(key) for key in outside[:3])}{more} "
                      "outside the allow list")
        if number < SHOWN:
            say(change)
        else:
            lines.append(f"layers: {change}")
    if len(changes) > SHOWN:
        say(f"{len(changes) - SHOWN} more instance changes are in the report only")

    # Summarize
    listed = ", ".join(layer_map.name(key) for key in differing) or "none"
    if refused:
        say(f"FAIL, {len(differing)} layers differ, {len(refused)} outside the allow list: "
            + ", ".join(layer_map.name(key) for key in refused))
    elif differing:
        say(f"PASS, {len(differing)} layers differ, all allowed: {listed}")
    else:
        say("PASS, no layer differs")
    say(f"total {time.time() - started:.1f} s")
    if refused:
        raise SystemExit(1)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", default="", help="layers that may differ, comma-separated names or layer/datatype")
    parser.add_argument("--tech", default=os.environ.get("FLOW_HOME") and
                        os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"),
                        help="KLayout technology file of the kit")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    # Write the report on a failure too, from whatever was said
    try:
        main(arguments)
        status = 0
    except SystemExit as error:
        status = 0 if error.code in (0, None) else 1
    except Exception as error:
        say(f"FAIL the comparison stopped, {type(error).__name__}: {error}")
        status = 1
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(lines) + "\n")
        print(f"layers: written {arguments.report}")
    sys.exit(status)
