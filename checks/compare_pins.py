#!/usr/bin/env python3
"""Compare the signal pins of two abstracts (LEF) of the same block: the same pins,
each on the same edge of its outline, and the same order along every edge.

    compare_pins.py REFERENCE.lef NEW.lef

Prints each edge's pin count and span as shares of the edge, then PASS or FAIL;
exits 1 on any difference and 2 on an abstract that it can't read."""

import re
import sys


def read_abstract(path):
    """The macro's size and, for each signal pin, its layer and the centre of its first shape."""
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE line")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;", body)
        if not shape:
            raise ValueError(f"{path}: pin {name} has no shape that can be read")
        x1, y1, x2, y2 = (float(value) for value in shape.groups()[1:])
        pins[name] = (shape.group(1), (x1 + x2) / 2, (y1 + y2) / 2, (x1, y1, x2, y2))
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return width, height, pins


def edge_of(width, height, box):
    """The edge that a pin's shape touches, and its place along that edge as a share."""
    x1, y1, x2, y2 = box
    tolerance = 1e-6
    if x1 <= tolerance:
        return "west", (y1 + y2) / 2 / height
    if x2 >= width - tolerance:
        return "east", (y1 + y2) / 2 / height
    if y1 <= tolerance:
        return "south", (x1 + x2) / 2 / width
    if y2 >= height - tolerance:
        return "north", (x1 + x2) / 2 / width
    return None, None


def edges(width, height, pins):
    found = {}
    inside = []
    for name, (layer, _, _, box) in pins.items():
        edge, share = edge_of(width, height, box)
        if edge is None:
            inside.append(name)
            continue
        found.setdefault(edge, []).append((share, name, layer))
    for edge in found:
        found[edge].sort()
    return found, inside


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    try:
        reference = read_abstract(sys.argv[1])
        new = read_abstract(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"compare-pins: {error}")
        return 2
    faults = []
    reference_edges, reference_inside = edges(*reference)
    new_edges, new_inside = edges(*new)
    for name in reference_inside + new_inside:
        faults.append(f"{name} touches no edge of its outline")
    missing = sorted(set(reference[2]) - set(new[2]))
    added = sorted(set(new[2]) - set(reference[2]))
    if missing:
        faults.append(f"{len(missing)} pins missing, {missing[:3]}")
    if added:
        faults.append(f"{len(added)} pins added, {added[:3]}")
    print(f"compare-pins: {sys.argv[1]} {reference[0]:.3f} x {reference[1]:.3f} um against "
          f"{sys.argv[2]} {new[0]:.3f} x {new[1]:.3f} um")
    for edge in ("west", "east", "south", "north"):
        old_order = [name for _, name, _ in reference_edges.get(edge, [])]
        new_order = [name for _, name, _ in new_edges.get(edge, [])]
        if not old_order and not new_order:
            continue
        old_layers = {name: layer for _, name, layer in reference_edges.get(edge, [])}
        new_layers = {name: layer for _, name, layer in new_edges.get(edge, [])}
        if set(old_order) != set(new_order):
            moved = sorted(set(old_order) ^ set(new_order))
            faults.append(f"{edge}: {len(moved)} pins on one edge and not the other, {moved[:3]}")
        elif old_order != new_order:
            first = next(i for i, (a, b) in enumerate(zip(old_order, new_order)) if a != b)
            faults.append(f"{edge}: order differs from place {first}, {old_order[first]} against {new_order[first]}")
        layer_changes = sorted(name for name in new_layers if old_layers.get(name, new_layers[name]) != new_layers[name])
        if layer_changes:
            faults.append(f"{edge}: {len(layer_changes)} pins on another layer, {layer_changes[:3]}")
        spans = []
        for label, entries in (("reference", reference_edges.get(edge, [])), ("new", new_edges.get(edge, []))):
            if entries:
                spans.append(f"{label} {entries[0][0]:.3f} to {entries[-1][0]:.3f}")
        print(f"  {edge}: {len(old_order)} and {len(new_order)} pins; span as shares of the edge: {', '.join(spans)}")
    for fault in faults:
        print(f"  FAIL {fault}")
    if faults:
        print(f"compare-pins: FAIL, {len(faults)} differences")
        return 1
    print("compare-pins: PASS, the same pins on the same edges in the same order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
