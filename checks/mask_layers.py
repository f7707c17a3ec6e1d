import os
import re
import sys
import time

import klayout.db as db

# Lists the mask layers on which two GDS files differ, each layer flattened and
# compared by XOR. Layer names come from the platform's layer properties, and
# from the technology's layer map for the few that those leave out.
before_path, after_path, tech_path = sys.argv[1:4]

with open(tech_path) as tech:
    tech_text = tech.read()
properties = re.search(r"<layer-properties_file>([^<]+)</layer-properties_file>", tech_text)
if not properties:
    sys.exit(f"mask layers: {tech_path} names no layer properties")
with open(os.path.join(os.path.dirname(tech_path), properties.group(1))) as layer_file:
    names = {(int(match.group(1)), int(match.group(2))): match.group(3) for match in
             re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", layer_file.read())}
for match in re.finditer(r"'([\w.]+) : (\d+)/(\d+)'", tech_text):
    names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
if not names:
    sys.exit(f"mask layers: no layer names for {tech_path}")


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


before, before_top = read(before_path)
after, after_top = read(after_path)
if before_top.name != after_top.name:
    sys.exit(f"mask layers: top cells {before_top.name} and {after_top.name} differ")


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


before_layers = layers_of(before)
after_layers = layers_of(after)
unnamed = sorted((set(before_layers) | set(after_layers)) - set(names))
if unnamed:
    sys.exit(f"mask layers: layers without a name in the layer map: {unnamed}")


def region(layout, top, layers, key):
    if key not in layers:
        return db.Region()
    return db.Region(top.begin_shapes_rec(layers[key]))


print(f"{'layer':16s} {'gds':>7s} {'area before um2':>16s} {'area after um2':>15s} {'xor um2':>10s}  result")
differing = []
for key in sorted(set(before_layers) | set(after_layers)):
    start = time.time()
    old = region(before, before_top, before_layers, key)
    new = region(after, after_top, after_layers, key)
    difference = (old ^ new).area() * before.dbu * before.dbu
    old_area = old.area() * before.dbu * before.dbu
    new_area = new.area() * after.dbu * after.dbu
    result = "differs" if difference > 0 else "same"
    if difference > 0:
        differing.append(names[key])
    print(f"{names[key]:16s} {key[0]:>4d}/{key[1]:<2d} {old_area:16.3f} {new_area:15.3f} {difference:10.4f}  {result}"
          f" ({time.time() - start:.0f} s)")

print(f"mask layers that differ: {' '.join(differing) if differing else 'none'}")
