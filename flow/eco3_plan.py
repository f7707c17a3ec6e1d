#!/usr/bin/env python3
"""Spare groups for release 1.5, planned on release 1.4's final DEF.

Usage: eco3_plan.py START.def FLOORPLAN.def SPARES.json AVOID OUT_DIR LEF...

Writes OUT_DIR/spares.tcl (each spare cell with its master, place and
orientation, each tie net with its loads) for the ECO script, and prints the
derivation: lattice per region, points, moves, coverage and spare area.
"""

import json
import math
import os
import re
import sys

import numpy

FILL = re.compile(r"^(FILLER|DECAP)")
SHORT = {"SDFHx1": "flop", "INVx2": "inv", "BUFx4f": "buf", "NAND2x1": "nand", "NOR2x1": "nor",
         "AOI22x1": "aoi", "OAI22x1": "oai", "XOR2x1": "xor", "TIELOx1": "tie"}


def read_lefs(paths):
    masters = {}
    name = pin = layer = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}, "m2": []}
                layer = None
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer == "M2":
                masters[name]["m2"].append(tuple(float(v) for v in words[1:5]))
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = pin = None
    return masters


# Metal 2 of the signal wires, in database units: paths 18 wide with half-width
# ends, patches, and the metal 2 of each via 12 and via 23 (28 by 18).
M2_SEGMENT = re.compile(r"(?:ROUTED|NEW) (M1|M2)(?: TAPER)? \( (-?\d+) (-?\d+) \)(.*?)(?=NEW|;|$)")


def m2_shapes(line):
    shapes = []
    for layer, x, y, rest in M2_SEGMENT.findall(line):
        x, y = int(x), int(y)
        rest = rest.strip()
        via = re.match(r"(VIA\d+)", rest)
        if via:
            if via.group(1) in ("VIA12", "VIA23"):
                shapes.append((x - 14, y - 9, x + 14, y + 9))
            continue
        if layer != "M2":
            continue
        rect = re.match(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
        if rect:
            dx1, dy1, dx2, dy2 = (int(v) for v in rect.groups())
            shapes.append((x + dx1, y + dy1, x + dx2, y + dy2))
            continue
        end = re.match(r"\( (\*|-?\d+) (\*|-?\d+)", rest)
        if end:
            x2 = x if end.group(1) == "*" else int(end.group(1))
            y2 = y if end.group(2) == "*" else int(end.group(2))
            shapes.append((min(x, x2) - 9, min(y, y2) - 9, max(x, x2) + 9, max(y, y2) + 9))
    return shapes


def read_def(path, components=True):
    design = {"rows": [], "components": [], "blockages": [], "units": None, "m2": []}
    section = None
    pending = ""
    for line in open(path):
        if section == "COMPONENTS" and (pending or line.lstrip().startswith("-")):
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            line, pending = pending, ""
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [int(v) for v in (words[2], words[3], words[6], words[7])]
        elif words[0] == "ROW":
            design["rows"].append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                   "sites": int(words[7]), "step": int(words[11])})
        elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
            section = words[0] if components or words[0] == "BLOCKAGES" else None
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            found = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not found:
                sys.exit(f"plan: unplaced or unread component: {line.strip()}")
            design["components"].append((words[1], words[2], int(found.group(2)), int(found.group(3)),
                                         found.group(4)))
        elif section == "NETS" and ("M2" in words or "VIA12" in words):
            design["m2"].extend(m2_shapes(line))
        elif section == "BLOCKAGES" and "PLACEMENT" in words:
            found = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            design["blockages"].append([int(v) for v in found.groups()])
    if design["units"] is None or not design["rows"] or components and not design["components"]:
        sys.exit(f"plan: {path} has no units, rows or components")
    return design


def main():
    start_def, floorplan_def, settings_file, avoid_file, out_dir = sys.argv[1:6]
    masters = read_lefs(sys.argv[6:])
    settings = json.load(open(settings_file))
    design = read_def(start_def)
    floorplan = read_def(floorplan_def, components=False)
    dbu = design["units"]
    halo = round(settings["halo_um"] * dbu)
    reach = settings["reach_um"] * dbu
    box_width = round(settings["box_um"] * dbu)
    box_rows = settings["box_rows"]
    centre_limit = settings.get("centre_um", 1.0) * dbu
    tie_master = settings["tie"]
    tie_loads = settings["tie_loads"]

    for master in list(settings["mix"]) + [tie_master]:
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"plan: {master} is not in the LEFs")
    step = design["rows"][0]["step"]
    row_height = round(masters[tie_master]["size"][1] * dbu)

    # rows and the sites that cells other than fill hold
    rows = sorted(design["rows"], key=lambda row: (row["y"], row["x"]))
    for row in rows:
        row["taken"] = numpy.zeros(row["sites"], dtype=bool)
        row["x_end"] = row["x"] + row["sites"] * step
    rows_at = {}
    for row in rows:
        rows_at.setdefault(row["y"], []).append(row)
    levels = sorted(rows_at)

    macros = []
    cells_area = []
    for name, master, x, y, orient in design["components"]:
        lef = masters.get(master)
        if lef is None or lef["size"] is None:
            sys.exit(f"plan: {master} of {name} is not in the LEFs")
        width, height = (round(v * dbu) for v in lef["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if lef["class"] == "BLOCK":
            macros.append((name, master, x, y, x + width, y + height))
            continue
        if FILL.match(master):
            continue
        if not master.startswith("TAPCELL"):
            cells_area.append((x, y, x + width, y + height))
        for row in rows_at.get(y, []):
            first = max(0, (x - row["x"]) // step)
            last = min(row["sites"], -(-(x + width - row["x"]) // step))
            if first < last:
                row["taken"][first:last] = True

    keepouts = [(m[2] - halo, m[3] - halo, m[4] + halo, m[5] + halo) for m in macros]
    strips = [tuple(b) for b in floorplan["blockages"]]
    keepouts += strips
    if not floorplan["blockages"]:
        sys.exit(f"plan: {floorplan_def} has no placement blockages")
    for row in rows:
        row["free"] = ~row["taken"]
        for x1, y1, x2, y2 in keepouts:
            if y1 < row["y"] + row_height and y2 > row["y"]:
                first = max(0, (x1 - row["x"]) // step)
                last = min(row["sites"], -(-(x2 - row["x"]) // step))
                if first < last:
                    row["free"][first:last] = False

    # Sites where the router found no way into a spare pin without moving a
    # wire of the start, from an earlier route of this plan, take no spare.
    avoided = 0
    for line in open(avoid_file):
        if not line.strip() or line.startswith("#"):
            continue
        x1, y, x2 = (int(v) for v in line.split()[:3])
        for row in rows_at.get(y, []):
            first = max(0, (x1 - row["x"]) // step)
            last = min(row["sites"], -(-(x2 - row["x"]) // step))
            if first < last:
                row["free"][first:last] = False
                avoided += 1

    # Metal 2 of the start's signal wires by row, for the cells that have metal 2
    # of their own (the flop and the XOR): such a cell goes only where none of
    # its shapes comes within m2_space of a wire across the track, or within
    # m2_end along it, which the line-end rules need.
    m2_space = round(settings["m2_space_um"] * dbu)
    m2_end = round(settings["m2_end_um"] * dbu)
    if any(b - a != row_height for a, b in zip(levels, levels[1:])):
        sys.exit("plan: the rows are not evenly spaced")
    m2_by_level = {}
    for shape in design["m2"]:
        first = max(0, (shape[1] - levels[0]) // row_height)
        last = min(len(levels) - 1, (shape[3] - 1 - levels[0]) // row_height)
        for index in range(first, last + 1):
            m2_by_level.setdefault(levels[index], []).append(shape)
    m2_by_level = {level: numpy.array(shapes) for level, shapes in m2_by_level.items()}
    site_origin = min(row["x"] for row in rows)
    total_sites = (max(row["x_end"] for row in rows) - site_origin) // step + 1
    if any((row["x"] - site_origin) % step for row in rows):
        sys.exit("plan: the rows' sites are not on one grid")
    print(f"plan: {len(design['m2'])} metal 2 shapes of signal wires")

    clear_cache = {}

    def m2_clear(master, x, level, orient):
        if not masters[master]["m2"]:
            return True
        key = (master, level, orient)
        if key not in clear_cache:
            # origins, site by site along the level, at which no shape of the
            # master comes within m2_space of a wire
            clear = numpy.ones(total_sites, dtype=bool)
            wires = m2_by_level.get(level)
            height = masters[master]["size"][1]
            for x1, y1, x2, y2 in masters[master]["m2"] if wires is not None else []:
                if orient in ("FS", "S"):
                    y1, y2 = height - y2, height - y1
                if orient in ("FN", "S"):
                    x1, x2 = masters[master]["size"][0] - x2, masters[master]["size"][0] - x1
                low = level + round(y1 * dbu) - m2_space
                high = level + round(y2 * dbu) + m2_space
                near = wires[(wires[:, 1] < high) & (wires[:, 3] > low)]
                # an origin o collides where o + x1 - end < wire x2 and o + x2 + end > wire x1
                starts = near[:, 0] - round(x2 * dbu) - m2_end
                ends = near[:, 2] - round(x1 * dbu) + m2_end
                first = numpy.clip(numpy.floor((starts - site_origin) / step).astype(int) + 1, 0, total_sites)
                last = numpy.clip(numpy.ceil((ends - site_origin) / step).astype(int), 0, total_sites)
                for f, l in zip(first, last):
                    if f < l:
                        clear[f:l] = False
            clear_cache[key] = clear
        return bool(clear_cache[key][(x - site_origin) // step])

    # regions, as the floorplan check finds them from the run buffer cluster
    core = (min(r["x"] for r in rows), min(r["y"] for r in rows),
            max(r["x_end"] for r in rows), max(r["y"] for r in rows) + row_height)
    runs = [m for m in macros if m[1] == settings["run_master"]]
    if len(runs) != 4:
        sys.exit(f"plan: {len(runs)} {settings['run_master']} macros, wanted 4")
    middle = (core[0] + core[2]) / 2
    west_runs = [m for m in runs if (m[2] + m[4]) / 2 < middle]
    east_runs = [m for m in runs if (m[2] + m[4]) / 2 >= middle]
    bottom = min(m[3] for m in runs)
    band_top = bottom - halo
    regions = {
        "channel": (max(m[4] for m in west_runs) + halo, bottom, min(m[2] for m in east_runs) - halo, core[3]),
        "west": (core[0], band_top, min(m[2] for m in west_runs) - halo, core[3]),
        "east": (max(m[4] for m in east_runs) + halo, band_top, core[2], core[3]),
        "band": (core[0], core[1], core[2], band_top),
    }
    channel_middle = (regions["channel"][0] + regions["channel"][2]) / 2

    def overlap(a, b):
        dx = min(a[2], b[2]) - max(a[0], b[0])
        dy = min(a[3], b[3]) - max(a[1], b[1])
        return dx * dy if dx > 0 and dy > 0 else 0

    def region_rows(box):
        area = 0
        for row in rows:
            area += overlap(box, (row["x"], row["y"], row["x_end"], row["y"] + row_height))
        return area / dbu / dbu

    def region_cells(box):
        return sum(overlap(box, cell) for cell in cells_area) / dbu / dbu

    # one group
    group_cells = []
    inputs = 0
    for master, count in settings["mix"].items():
        pins = [p for p, d in masters[master]["pins"].items() if d == "INPUT"]
        for index in range(count):
            group_cells.append({"master": master, "inputs": pins,
                                "label": SHORT.get(master.split("_")[0], "cell") + str(index)})
        inputs += count * len(pins)
    ties = math.ceil(inputs / tie_loads)

    # Whole cells go to a tie, largest input counts first, each to the tie with the most room.
    load = [0] * ties
    for cell in sorted(group_cells, key=lambda c: -len(c["inputs"])):
        tie = min(range(ties), key=lambda t: (load[t], t))
        if load[tie] + len(cell["inputs"]) > tie_loads:
            sys.exit("plan: the mix's inputs do not split into ties of whole cells")
        cell["tie"] = tie
        load[tie] += len(cell["inputs"])
    for tie in range(ties):
        group_cells.append({"master": tie_master, "inputs": [], "label": f"tielo{tie}", "tie_of": tie})
    widths = [round(masters[c["master"]]["size"][0] * dbu) for c in group_cells]
    pack_order = sorted(range(len(group_cells)), key=lambda i: (-widths[i], i))
    group_sites = sum(width // step for width in widths)
    group_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in group_cells)

    # a group in the box of at most box_width by box_rows rows round a point
    def fit(point, used):
        px, py = point
        best = None
        centre_level = min(levels, key=lambda level: abs(level + row_height / 2 - py))
        index = levels.index(centre_level)
        for shift in (0, -1, 1):
            first = index - box_rows // 2 + shift
            if first < 0 or first + box_rows > len(levels):
                continue
            box_levels = levels[first:first + box_rows]
            box_y = (box_levels[0] + box_levels[-1] + row_height) / 2
            if abs(box_y - py) > centre_limit:
                continue
            x1 = px - box_width / 2
            x2 = px + box_width / 2
            placed = try_pack(box_levels, x1, x2, px, used)
            if placed is None:
                continue
            spread = max(abs(c[1] + c[3] / 2 - px) + c[3] / 2 for c in placed)
            if best is None or spread < best[0]:
                best = (spread, placed)
        return None if best is None else best[1]

    def try_pack(box_levels, x1, x2, px, used):
        free = []
        for level in box_levels:
            for row in rows_at[level]:
                first = max(0, math.ceil((x1 - row["x"]) / step))
                last = min(row["sites"], math.floor((x2 - row["x"]) / step))
                if first >= last:
                    continue
                mask = row["free"][first:last].copy()
                for (ux, width) in used.get(level, []):
                    a = max(0, (ux - row["x"]) // step - first)
                    b = min(last - first, (ux + width - row["x"]) // step - first)
                    if a < b:
                        mask[a:b] = False
                free.append((level, row, first, mask))
        if sum(int(m.sum()) for _, _, _, m in free) < group_sites:
            return None
        placed = []
        for i in pack_order:
            width = widths[i]
            sites = width // step
            best = None
            for level, row, first, mask in free:
                if len(mask) < sites:
                    continue
                window = numpy.convolve(mask.astype(int), numpy.ones(sites, dtype=int), mode="valid")
                starts = numpy.flatnonzero(window == sites)
                if not len(starts):
                    continue
                xs = row["x"] + (first + starts) * step
                cost = numpy.abs(xs + width / 2 - px)
                for k in numpy.argsort(cost, kind="stable"):
                    if best is not None and cost[k] >= best[0]:
                        break
                    if m2_clear(group_cells[i]["master"], int(xs[k]), level, row["orient"]):
                        best = (cost[k], level, row, mask, int(starts[k]), int(xs[k]))
                        break
            if best is None:
                return None
            _, level, row, mask, at, x = best
            mask[at:at + sites] = False
            placed.append((i, x, level, width, row["orient"]))
        return placed

    # staggered lattice of radius r on a region's box
    def lattice(box, radius):
        x1, y1, x2, y2 = box
        best = None
        pitch = 2 * radius
        for ox in numpy.linspace(0, pitch, 9, endpoint=False):
            for oy in numpy.linspace(0, radius, 5, endpoint=False):
                points = []
                j = 0
                y = y1 - radius + oy
                while y < y2 + radius:
                    x = x1 - pitch + ox + (radius if j % 2 else 0)
                    while x < x2 + radius:
                        # a point whose diamond meets the box, moved onto it
                        cx = min(max(x, x1), x2)
                        cy = min(max(y, y1), y2)
                        if abs(cx - x) + abs(cy - y) < radius:
                            points.append((cx, cy))
                        x += pitch
                    y += radius
                    j += 1
                if best is None or len(points) < len(best):
                    best = points
        return best

    def blocked(point):
        px, py = point
        for x1, y1, x2, y2 in keepouts:
            if x1 <= px <= x2 and y1 <= py <= y2:
                return True
        return not any(row["x"] <= px <= row["x_end"] for level in levels
                       if level <= py <= level + row_height for row in rows_at[level])

    # A point on a macro moves along its row away from the channel, and toward
    # it only where the core ends first; a point on a pin strip moves off it
    # away from its macro. The channel's own points move toward its centre
    # line. A group then goes to the nearest place round the point with room.
    def settle(point, name, used):
        px, py = point
        away = -1 if px < channel_middle else 1
        if name == "channel":
            away = -away
        for x1, y1, x2, y2 in strips:
            if x1 <= px <= x2 and y1 <= py <= y2:
                macro = min(macros, key=lambda m: abs((m[2] + m[4]) / 2 - (x1 + x2) / 2) + abs((m[3] + m[5]) / 2 - (y1 + y2) / 2))
                away = 1 if (x1 + x2) / 2 > (macro[2] + macro[4]) / 2 else -1
        start = None
        for direction in (away, -away):
            for move in range(0, 240):
                x = px + direction * move * 0.25 * dbu
                if x < core[0] or x > core[2]:
                    break
                if not blocked((x, py)):
                    start = (x, py)
                    break
            if start is not None:
                break
        if start is None:
            return None, None, None
        for dx, dy in search:
            at = (start[0] + dx, start[1] + dy)
            if at[0] < core[0] or at[0] > core[2] or at[1] < core[1] or at[1] > core[3] or blocked(at):
                continue
            placed = fit(at, used)
            if placed is not None:
                return at, placed, (abs(at[0] - px) + abs(at[1] - py)) / dbu
        return None, None, None

    search = sorted(((dx * step * 5, dy * row_height) for dx in range(-90, 91) for dy in range(-90, 91)),
                    key=lambda d: (abs(d[0]) + abs(d[1]), abs(d[1]), d))
    search = [d for d in search if abs(d[0]) + abs(d[1]) <= 24 * dbu]

    # Every site edge of every row, at every quarter row, with the distance to
    # the farthest cell corner of the nearest whole group so far.
    sample_x = []
    sample_y = []
    sample_line = []
    for level in levels:
        for py in level + row_height * numpy.arange(5) / 4:
            for row in rows_at[level]:
                sample_x.append(row["x"] + step * numpy.arange(row["sites"] + 1, dtype=float))
                sample_y.append(numpy.full(row["sites"] + 1, py))
                sample_line.append(numpy.full(row["sites"] + 1, len(sample_line)))
    sample_x = numpy.concatenate(sample_x)
    sample_y = numpy.concatenate(sample_y)
    sample_line = numpy.concatenate(sample_line)
    nearest = numpy.full(len(sample_x), numpy.inf)

    def cover(bbox):
        x1, y1, x2, y2 = bbox
        far = (numpy.abs(sample_x - (x1 + x2) / 2) + (x2 - x1) / 2
               + numpy.maximum(numpy.abs(sample_y - y1), numpy.abs(sample_y - y2)))
        numpy.minimum(nearest, far, out=nearest)

    def coverage():
        k = int(nearest.argmax())
        # every tenth open sample of each line
        beyond = numpy.flatnonzero(nearest > goal)
        lines = sample_line[beyond]
        starts = numpy.flatnonzero(numpy.r_[True, lines[1:] != lines[:-1]])
        rank = numpy.arange(len(beyond)) - numpy.repeat(starts, numpy.diff(numpy.r_[starts, len(beyond)]))
        beyond = beyond[rank % 10 == 0]
        return float(nearest[k]), (float(sample_x[k]), float(sample_y[k])), \
            numpy.stack([sample_x[beyond], sample_y[beyond]], axis=1)

    # Rows are sampled at every site edge and every quarter row, so the
    # farthest point may lie up to half a site and an eighth of a row beyond
    # the samples; the margin keeps that within the reach.
    goal = reach - settings["coverage_margin_um"] * dbu

    def reaches(bbox, points):
        far = (numpy.maximum(numpy.abs(points[:, 0] - bbox[0]), numpy.abs(points[:, 0] - bbox[2]))
               + numpy.maximum(numpy.abs(points[:, 1] - bbox[1]), numpy.abs(points[:, 1] - bbox[3])))
        return far <= goal

    # Spare area is counted in a region where its cells lie, as the floorplan
    # check counts it, and no region may gain more than spare_cap of density.
    region_free = {name: region_rows(box) * dbu * dbu for name, box in regions.items()}
    region_spare = {name: 0.0 for name in regions}
    cap = settings["spare_cap"]

    def spare_overlap(placed):
        gain = {name: 0.0 for name in regions}
        for i, x, level, width, orient in placed:
            for name, box in regions.items():
                gain[name] += overlap(box, (x, level, x + width, level + row_height))
        return gain

    def within_cap(placed):
        gain = spare_overlap(placed)
        return all(region_spare[n] + gain[n] <= cap * region_free[n] for n in regions if gain[n] > 0)

    # Each region's lattice first. A point with no room within settle_um of
    # it is dropped, and groups are then added at the farthest row point that
    # no whole group reaches, at the nearest place with room, until none is left.
    radius = settings["lattice_um"] * dbu
    lattice_boxes = {"core": {"core": core}, "regions": regions, "none": {}}[settings["lattice"]]
    settle_limit = settings["settle_um"] * dbu
    used = {}
    groups = []
    moves = []
    dropped = []

    def add_group(name, point, at, placed, kind):
        for i, x, level, width, orient in placed:
            used.setdefault(level, []).append((x, width))
        for region, area in spare_overlap(placed).items():
            region_spare[region] += area
        cells = [(x, level, x + width, level + row_height) for i, x, level, width, orient in placed]
        bbox = (min(c[0] for c in cells), min(c[1] for c in cells),
                max(c[2] for c in cells), max(c[3] for c in cells))
        groups.append({"region": name, "lattice": point, "point": at, "placed": placed, "bbox": bbox, "kind": kind})
        cover(bbox)

    def region_of(point):
        for name, box in regions.items():
            if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                return name
        return "none"

    # Points on the rows settle first, then those moved off macros and pin
    # strips; a moved group that would take its region over the cap is dropped.
    points = [(name, point) for name, box in lattice_boxes.items() for point in lattice(box, radius)]
    points = [p for p in points if not blocked(p[1])] + [p for p in points if blocked(p[1])]
    for lattice_name, point in points:
        name = region_of(point) if lattice_name == "core" else lattice_name
        at, placed, moved = settle(point, name, used)
        if at is None or not blocked(point) and moved * dbu > settle_limit:
            dropped.append((name, point, "no room"))
            continue
        if not within_cap(placed):
            dropped.append((name, point, "over the cap"))
            continue
        add_group(name, point, at, placed, "lattice")
        if moved:
            moves.append((name, point, at, moved))
    lattice_groups = len(groups)
    print("plan: lattice groups' spare cells by region: " + ", ".join(
        f"{n} +{100 * region_spare[n] / region_free[n]:.2f} points" for n in regions))
    # Of the places with room whose group reaches the farthest open point,
    # the one that reaches the most other open points is taken.
    gap_search = [d for d in search if d[0] % (4 * step * 5) == 0 and d[1] % (3 * row_height) == 0]
    while True:
        worst, worst_at, open_points = coverage()
        if worst <= goal:
            break
        best = None
        for dx, dy in gap_search:
            at = (worst_at[0] + dx, worst_at[1] + dy)
            if at[0] < core[0] or at[0] > core[2] or at[1] < core[1] or at[1] > core[3] or blocked(at):
                continue
            placed = fit(at, used)
            if placed is None:
                continue
            bbox = (min(x for i, x, level, width, orient in placed),
                    min(level for i, x, level, width, orient in placed),
                    max(x + width for i, x, level, width, orient in placed),
                    max(level for i, x, level, width, orient in placed) + row_height)
            if not reaches(bbox, numpy.array([worst_at]))[0] or not within_cap(placed):
                continue
            gain = int(reaches(bbox, open_points).sum())
            if best is None or gain > best[0]:
                best = (gain, at, placed)
        if best is None:
            sys.exit(f"plan: no room for a group that reaches ({worst_at[0] / dbu:.2f}, {worst_at[1] / dbu:.2f})")
        gain, at, placed = best
        add_group(region_of(at), worst_at, at, placed, "gap")
        print(f"plan: row point ({worst_at[0] / dbu:.2f}, {worst_at[1] / dbu:.2f}) {worst / dbu:.2f} um from a "
              f"whole group; group added at ({at[0] / dbu:.2f}, {at[1] / dbu:.2f}), reaching {gain} open samples")

    # names: columns and rows of the points, west to east and south to north
    xs = sorted({round(g["point"][0] / dbu, 1) for g in groups})
    ys = sorted({round(g["point"][1] / dbu, 1) for g in groups})
    for g in groups:
        g["column"] = xs.index(round(g["point"][0] / dbu, 1))
        g["row"] = ys.index(round(g["point"][1] / dbu, 1))
    names = {(g["column"], g["row"]) for g in groups}
    if len(names) != len(groups):
        sys.exit("plan: two groups share a column and row")

    with open(f"{out_dir}/spares.tcl", "w") as tcl:
        tcl.write("# generated by flow/eco3_plan.py from release 1.4's final DEF; do not edit\n")
        tcl.write(f"set spare_groups {len(groups)}\n")
        tcl.write("set spare_cells {\n")
        for g in sorted(groups, key=lambda g: (g["column"], g["row"])):
            prefix = f"spare_{g['column']}_{g['row']}_"
            for i, x, level, width, orient in sorted(g["placed"], key=lambda p: p[0]):
                cell = group_cells[i]
                tcl.write(f"  {{{prefix}{cell['label']} {cell['master']} {x} {level} {orient}}}\n")
        tcl.write("}\n")
        tcl.write("set spare_ties {\n")
        for g in sorted(groups, key=lambda g: (g["column"], g["row"])):
            prefix = f"spare_{g['column']}_{g['row']}_"
            for tie in range(ties):
                pins = [f"{prefix}{c['label']} {pin}" for c in group_cells if c.get("tie") == tie
                        for pin in c["inputs"]]
                tcl.write(f"  {{{prefix}tie{tie} {prefix}tielo{tie} {{{' '.join(pins)}}}}}\n")
        tcl.write("}\n")

    # derivation
    total_rows = sum(row["sites"] for row in rows) * step * row_height / dbu / dbu
    print(f"plan: {avoided} spans of sites avoided, from {avoid_file}")
    print(f"plan: group of {len(group_cells)} cells ({len(group_cells) - ties} logic, {ties} ties), "
          f"{inputs} inputs, {group_sites} sites, {group_area:.3f} um2")
    print(f"plan: rows {total_rows:.0f} um2; lattice radius {radius / dbu:.1f} um; {lattice_groups} lattice groups, "
          f"{len(dropped)} points dropped, {len(groups) - lattice_groups} groups added at gaps")
    for name, point, reason in dropped:
        print(f"plan: {name} point ({point[0] / dbu:.2f}, {point[1] / dbu:.2f}) dropped, {reason}")
    for name, box in regions.items():
        members = [g for g in groups if g["region"] == name]
        free = region_rows(box)
        cells = region_cells(box)
        spare = region_spare[name] / dbu / dbu
        print(f"plan: region {name:7s} box ({box[0] / dbu:.2f} {box[1] / dbu:.2f} {box[2] / dbu:.2f} "
              f"{box[3] / dbu:.2f}), {len(members)} groups' points, {spare:.1f} um2 of spare cells on {free:.0f} um2 "
              f"of rows: {100 * cells / free:.2f}% to {100 * (cells + spare) / free:.2f}%, +{100 * spare / free:.2f} points")
        if spare > cap * free + 1e-6:
            sys.exit(f"plan: the spares take region {name} over its cap of {100 * cap:.0f} point")
    for name, point, at, moved in moves:
        print(f"plan: {name} point ({point[0] / dbu:.2f}, {point[1] / dbu:.2f}) moved {moved:.1f} um to "
              f"({at[0] / dbu:.2f}, {at[1] / dbu:.2f})")
    spread = max((g["bbox"][2] - g["bbox"][0]) / dbu for g in groups)
    offset = max(abs((g["bbox"][0] + g["bbox"][2]) / 2 - g["point"][0]) / dbu for g in groups)
    print(f"plan: widest group {spread:.2f} um; group centres within {offset:.2f} um of their points in x")
    print(f"plan: {len(groups)} groups, {len(groups) * len(group_cells)} cells, "
          f"{len(groups) * group_area:.1f} um2; farthest row point {worst / dbu:.2f} um from a whole group "
          f"at ({worst_at[0] / dbu:.2f}, {worst_at[1] / dbu:.2f}), limit {reach / dbu:.1f}")


def avoid(spares_tcl, route_log, drc_report, *lefs):
    """Prints the site span of each spare cell that the router could not reach or route beside."""
    masters = read_lefs(lefs)
    cells = {}
    for line in open(spares_tcl):
        found = re.match(r"\s+\{(spare_\w+) (\S+) (\d+) (\d+) (\w+)\}$", line)
        if found:
            master, x, y = found.group(2), int(found.group(3)), int(found.group(4))
            cells[found.group(1)] = (master, x, y, x + round(masters[master]["size"][0] * 1000))
    bad = set(re.findall(r"No access point for (spare_\w+)/\w+", open(route_log).read()))
    text = open(drc_report).read() if os.path.exists(drc_report) else ""
    for sources, box in re.findall(r"srcs: ([^\n]*)\n\s*bbox = \(([^)]*)\)", text):
        bx, by = (round(float(v) * 1000) for v in box.split(","))
        for kind, name in re.findall(r"(inst|net):(spare_\w+)", sources):
            if kind == "inst":
                bad.add(name)
                continue
            # the cell of the tie net's group nearest the marker
            group = name.rsplit("_", 1)[0] + "_"
            near = min((abs(min(max(bx, c[1]), c[3]) - bx) + abs(c[2] + 135 - by), n)
                       for n, c in cells.items() if n.startswith(group))
            bad.add(near[1])
    missing = bad - set(cells)
    if missing:
        sys.exit(f"plan: {sorted(missing)[:3]} are not in {spares_tcl}")
    for name in sorted(bad):
        master, x, y, x2 = cells[name]
        print(f"{x} {y} {x2} {name} {master}")


if __name__ == "__main__":
    if sys.argv[1] == "avoid":
        avoid(*sys.argv[2:])
    else:
        main()
