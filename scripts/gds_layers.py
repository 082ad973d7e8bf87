#!/usr/bin/env python3
"""Layers on which two GDS files differ: the masks that a change of the second over the first needs.

Every cell of either file is compared by name, layer by layer, as the sorted list of its shapes, and
its placements of other cells are compared one by one. A placement that only one file holds, a via or
a standard cell, counts on every layer that the placed cell draws on, its children included.
"""
import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db


def layer_names(path):
    names = {}
    if not path:
        return names
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        name = re.search(r"<name>\s*([^<]*?)\s*</name>", block)
        if source and name and name.group(1):
            text_name = re.sub(r"^\d+\s*/\s*\d+\s*", "", name.group(1))
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(text_name.split())
    return names


def digests(path):
    """Digest of each cell's shapes on each layer, and of its instances."""
    layout = db.Layout()
    layout.read(path)
    result = defaultdict(dict)
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[index] = (info.layer, info.datatype)
    for cell in layout.each_cell():
        for index, key in layers.items():
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                result[cell.name][key] = hashlib.sha256("\n".join(shapes).encode()).hexdigest()
        instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans}" for inst in cell.each_inst())
        if instances:
            result[cell.name]["instances"] = instances
    # the layers that each cell draws on, its children included, so that a placed via or cell that
    # differs counts on its layers
    drawn = {}
    for cell in layout.each_cell():
        keys = set()
        for index, key in layers.items():
            if not cell.begin_shapes_rec(index).at_end():
                keys.add(key)
        drawn[cell.name] = keys
    return result, drawn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", help="layer properties file of the kit, for the layer names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.names)
    before, drawn_before = digests(args.before)
    after, drawn_after = digests(args.after)
    if not before or not after:
        print("gds_layers: a file holds no cells", file=sys.stderr)
        return 1
    drawn = dict(drawn_before)
    drawn.update(drawn_after)

    differing = defaultdict(set)
    present = set()
    placed = Counter()
    for cell in set(before) | set(after):
        old = before.get(cell, {})
        new = after.get(cell, {})
        for key in set(old) | set(new):
            present.add(key)
            if key == "instances":
                changed = Counter(old.get(key, [])) - Counter(new.get(key, []))
                changed += Counter(new.get(key, [])) - Counter(old.get(key, []))
                for entry, count in changed.items():
                    child = entry.split()[0]
                    placed[child] += count
                    for layer in drawn.get(child, ()):
                        differing[layer].add(f"{cell}:{child}")
                if changed:
                    differing["instances"].add(cell)
            elif old.get(key) != new.get(key):
                differing[key].add(cell)
    for cell in drawn:
        present.update(drawn[cell])

    lines = [f"# layers of {args.after.split('/')[-1]} against {args.before.split('/')[-1]} (scripts/gds_layers.py)",
             "layer,name,differs,cells"]
    for key in sorted(k for k in present if k != "instances"):
        cells = differing.get(key, set())
        name = names.get(key, "")
        lines.append(f"{key[0]}/{key[1]},{name},{'yes' if cells else 'no'},{' '.join(sorted(cells)) if cells else ''}")
    lines.append("# placements added or removed, by the cell placed: " +
                 (" ".join(f"{child} {count}" for child, count in sorted(placed.items())) or "none"))
    open(args.out, "w").write("\n".join(lines) + "\n")
    changed = [names.get(key, f"{key[0]}/{key[1]}") for key in sorted(k for k in differing if k != "instances")]
    present.discard("instances")
    print(f"gds_layers: {len(changed)} of {len(present)} layers differ: {' '.join(changed)}")
    if placed:
        print("gds_layers: placements added or removed: " + " ".join(f"{c} {n}" for c, n in sorted(placed.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
