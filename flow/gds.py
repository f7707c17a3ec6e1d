import collections
import os
import re
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]

# layer map and reader options of the platform
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options

# The platform's .lyt names its LEF relative to the DEF's folder, and a DEF read
# from elsewhere silently loses every via. The LEFs are given here in full.
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# cell views
# Each standard cell takes its drawn layout from the kit's GDS. A cell without
# one must match GDS_ALLOW_EMPTY and stays as its LEF abstract.
drawn = {}
for path in os.environ["GDS_FILES"].split():
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        drawn.setdefault(cell.name, (library, cell.cell_index()))

masters = set()
for path in lefs[1:]:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
kept = []
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    if cell.name in drawn:
        library, index = drawn[cell.name]
        cell.clear()
        cell.copy_tree(library.cell(index))
    elif allowed.match(cell.name):
        kept.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    sys.exit(f"gds: no drawn layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# signal vias
# Every via that the DEF places on a signal net must come out as an instance of
# its LEF via, which is what a wrong LEF path loses.
with open(os.environ["TECH_LEF"]) as lef:
    lef_vias = set(re.findall(r"^VIA\s+(\S+)", lef.read(), re.M))
with open(def_path) as design:
    text = design.read()
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
wanted = collections.Counter(word for word in nets.split() if word in lef_vias)
found = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    name = name[4:] if name.startswith("VIA_") else name
    if name in lef_vias:
        found[name] += 1
print("gds: signal vias " + ", ".join(f"{name} {found[name]} of {wanted[name]}" for name in sorted(wanted)))
if not wanted or any(found[name] < wanted[name] for name in wanted):
    sys.exit("gds: signal vias of the DEF are missing from the layout")

print(f"gds: {len(drawn)} drawn cells read, kept as abstracts: {', '.join(sorted(kept)) or 'none'}")
layout.write(gds_path)
print(f"gds: wrote {gds_path}")
