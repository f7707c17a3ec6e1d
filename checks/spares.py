#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict

SPARE_CELL = re.compile(r"spare_(\d+)_(\d+)_(.+)$")
TIE_NET = re.compile(r"spare_(\d+)_(\d+)_tie(\d+)$")
SETTINGS = {"mix": dict, "tie": str, "tie_loads": int, "reach_um": (int, float), "box_um": (int, float),
            "box_rows": int, "halo_um": (int, float), "groups": int}
SWAPPED = {"E", "W", "FE", "FW"}
# horizontal lines read per row height, see check_coverage
LINES_PER_ROW = 8
SHOWN = 5


class InputError(Exception):
    pass


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def listed(items):
    items = list(items)
    text = ", ".join(str(item) for item in items[:SHOWN])
    if len(items) > SHOWN:
        text += f" and {len(items) - SHOWN} more"
    return text


def read_settings(path):
    try:
        with open(path) as handle:
            settings = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    for key, kind in SETTINGS.items():
        if not isinstance(settings.get(key), kind) or isinstance(settings.get(key), bool):
            raise InputError(f"{path}: {key} is missing or of the wrong type")
    for master, count in settings["mix"].items():
        if not isinstance(count, int) or count < 1:
            raise InputError(f"{path}: mix count of {master} is not a positive integer")
    if not settings["mix"] or settings["tie_loads"] < 1:
        raise InputError(f"{path}: empty mix or tie_loads below 1")
    return settings


def plain(name):
    """A DEF name without its escapes, as the used list writes it."""
    return name.replace("\\", "")


def read_used(path):
    """Pins of the used list, each (cell, pin) with its net, in the list's order."""
    used = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise InputError(f"{path}:{number}: cannot parse: {line.strip()}")
            cell, pin, net = words
            if (cell, pin) in used:
                raise InputError(f"{path}:{number}: {cell} {pin} is listed twice")
            used[(cell, pin)] = net
    if not any(SPARE_CELL.match(cell) for cell, _ in used):
        raise InputError(f"{path}: no spare cell in the list")
    return used


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]

                # top level: only macros and sites matter
                if macro is None and site is None:
                    if key == "MACRO" and len(words) == 2:
                        macro = words[1]
                        masters[macro] = {"class": None, "size": None, "pins": {}}
                    elif key == "SITE" and len(words) == 2:
                        site = words[1]
                    continue

                if site is not None:
                    if key == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END" and words[1:2] == [site]:
                        site = None
                    continue

                entry = masters[macro]
                if pin is not None:
                    if key == "DIRECTION":
                        entry["pins"][pin]["direction"] = words[1]
                    elif key == "USE":
                        entry["pins"][pin]["use"] = words[1]
                    elif key == "END" and words[1:2] == [pin]:
                        pin = None
                elif key == "PIN":
                    pin = words[1]
                    entry["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif key == "CLASS":
                    entry["class"] = words[1].rstrip(";")
                elif key == "SIZE":
                    entry["size"] = (float(words[1]), float(words[3]))
                elif key == "END" and words[1:2] == [macro]:
                    macro = None
    return masters, sites


def pin_kinds(masters, master):
    """Signal input and output pins of a master, supplies left out."""
    entry = masters.get(master)
    if entry is None or entry["size"] is None:
        raise InputError(f"master {master} is not in the LEFs, or has no SIZE")
    inputs, outputs = [], []
    for name, pin in entry["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["direction"] == "INPUT":
            inputs.append(name)
        else:
            outputs.append(name)
    return inputs, outputs


def entries(handle, path, counter, end):
    """Yield the token lists of the entries of a DEF section, each up to its closing semicolon."""
    tokens = []
    for line in handle:
        counter[0] += 1
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and words[1:2] == [end]:
            if tokens:
                raise InputError(f"{path}:{counter[0]}: {end} ends inside an entry")
            return
        if not tokens and words[0] != "-":
            raise InputError(f"{path}:{counter[0]}: cannot parse: {line.strip()}")
        tokens.extend(words)
        if tokens[-1] == ";":
            yield tokens
            tokens = []
    raise InputError(f"{path}: END {end} is missing")


def section_count(words, path, counter):
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        raise InputError(f"{path}:{counter[0]}: cannot parse: {' '.join(words)}")
    return int(words[1])


def read_blockages(tokens, path, number):
    """Rectangles of a BLOCKAGES entry if it is a placement blockage."""
    if tokens[1] != "PLACEMENT":
        return []
    if "POLYGON" in tokens:
        raise InputError(f"{path}:{number}: placement blockage given as a polygon")
    boxes = []
    for index, token in enumerate(tokens):
        if token == "RECT":
            try:
                if [tokens[index + k] for k in (1, 4, 5, 8)] != ["(", ")", "(", ")"]:
                    raise ValueError
                x1, y1, x2, y2 = (int(tokens[index + k]) for k in (2, 3, 6, 7))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot parse blockage {' '.join(tokens)}")
            boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not boxes:
        raise InputError(f"{path}:{number}: placement blockage without RECT")
    return boxes


def read_floorplan(path):
    units = die = None
    boxes = []
    seen = False
    counter = [0]
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            counter[0] += 1
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = line.split()
            elif line.startswith("BLOCKAGES"):
                seen = True
                section_count(line.split(), path, counter)
                for tokens in entries(handle, path, counter, "BLOCKAGES"):
                    boxes.extend(read_blockages(tokens, path, counter[0]))
    if units is None or not seen:
        raise InputError(f"{path}: no {'UNITS' if units is None else 'BLOCKAGES'} section")
    if not boxes:
        raise InputError(f"{path}: BLOCKAGES holds no placement blockage")
    return units, die, boxes


def connections(tokens, path, number):
    """The ( instance pin ) pairs of a net entry, up to its first attribute."""
    pairs = []
    index = 2
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise InputError(f"{path}:{number}: cannot parse the connections of net {tokens[1]}")
        pairs.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    if index < len(tokens) and tokens[index] == "+" and tokens[index + 1:index + 2] in (["SUBNET"], ["MUSTJOIN"]):
        raise InputError(f"{path}:{number}: net {tokens[1]} has a {tokens[index + 1]}, which this check does not read")
    return pairs


def read_nets(handle, path, counter, end, watched):
    """Read a NETS or SPECIALNETS section. Only the connection part of each entry is split,
    since the wiring after it is most of the file. Nets of spare cells and of the watched
    instances are kept."""
    count = 0
    kept = {}
    head = []
    wiring = False
    for line in handle:
        counter[0] += 1
        if wiring:
            if ";" in line:
                wiring = False
            continue
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and words[1:2] == [end]:
            if head:
                raise InputError(f"{path}:{counter[0]}: {end} ends inside net {head[1]}")
            return count, kept
        if not head and words[0] != "-":
            raise InputError(f"{path}:{counter[0]}: cannot parse: {line.strip()}")
        head.extend(words)
        if "+" not in words and words[-1] != ";":
            continue
        if len(head) < 2:
            raise InputError(f"{path}:{counter[0]}: net without a name")
        pairs = connections(head, path, counter[0])
        count += 1
        if (end == "SPECIALNETS" or head[1].startswith("spare")
                or any(instance.startswith("spare") or plain(instance) in watched for instance, _ in pairs)):
            kept[head[1]] = pairs
        wiring = words[-1] != ";"
        head = []
    raise InputError(f"{path}: END {end} is missing")


def read_design(path, masters, watched):
    design = {"units": None, "die": None, "rows": [], "spares": {}, "macros": [], "misnamed": [],
              "nets": {}, "special": {}, "blockages": []}
    counter = [0]
    sections = set()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            counter[0] += 1
            if line.startswith("ROW "):
                words = line.split()
                try:
                    x, y = int(words[3]), int(words[4])
                    across = down = 1
                    step_x = step_y = 0
                    if "DO" in words:
                        at = words.index("DO")
                        across, down = int(words[at + 1]), int(words[at + 3])
                    if "STEP" in words:
                        at = words.index("STEP")
                        step_x, step_y = int(words[at + 1]), int(words[at + 2])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{counter[0]}: cannot parse: {line.strip()}")
                design["rows"].append((words[2], x, y, across, down, step_x, step_y))
                continue
            if not line[:1].isupper():
                continue
            words = line.split()
            key = words[0]
            if key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif key == "DIEAREA":
                design["die"] = words
            elif key == "COMPONENTS":
                sections.add(key)
                expected = section_count(words, path, counter)
                found = 0
                for tokens in entries(handle, path, counter, "COMPONENTS"):
                    found += 1
                    read_component(tokens, path, counter[0], masters, design)
                if found != expected:
                    raise InputError(f"{path}: COMPONENTS says {expected}, holds {found}")
            elif key == "BLOCKAGES":
                section_count(words, path, counter)
                for tokens in entries(handle, path, counter, "BLOCKAGES"):
                    design["blockages"].extend(read_blockages(tokens, path, counter[0]))
            elif key in ("NETS", "SPECIALNETS"):
                sections.add(key)
                expected = section_count(words, path, counter)
                found, kept = read_nets(handle, path, counter, key, watched)
                if found != expected:
                    raise InputError(f"{path}: {key} says {expected}, holds {found}")
                design["nets" if key == "NETS" else "special"] = kept
    for needed in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if needed not in sections:
            raise InputError(f"{path}: no {needed} section")
    if design["units"] is None or not design["rows"]:
        raise InputError(f"{path}: no {'UNITS' if design['units'] is None else 'ROW'} statement")
    return design


def read_component(tokens, path, number, masters, design):
    if len(tokens) < 4:
        raise InputError(f"{path}:{number}: cannot parse component {' '.join(tokens)}")
    name, master = tokens[1], tokens[2]
    entry = masters.get(master)
    if entry is None or entry["size"] is None:
        raise InputError(f"{path}:{number}: master {master} of {name} is not in the LEFs, or has no SIZE")
    place = None
    for status in ("PLACED", "FIXED", "COVER"):
        if status in tokens:
            at = tokens.index(status)
            try:
                if tokens[at + 1] != "(" or tokens[at + 4] != ")":
                    raise ValueError
                place = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot parse the place of {name}")
    box = None
    if place:
        width, height = entry["size"]
        if place[2] in SWAPPED:
            width, height = height, width
        x, y = place[0], place[1]
        box = (x, y, x + round(width * design["units"]), y + round(height * design["units"]))

    if name.startswith("spare"):
        match = SPARE_CELL.match(name)
        if not match:
            design["misnamed"].append(name)
        elif name in design["spares"]:
            raise InputError(f"{path}:{number}: component {name} appears twice")
        else:
            design["spares"][name] = {"group": match.group(1, 2), "master": master, "box": box}
    elif entry["class"] == "BLOCK":
        if box is None:
            raise InputError(f"{path}:{number}: macro {name} is not placed")
        design["macros"].append((name, box))


def group_name(group):
    return f"spare_{group[0]}_{group[1]}"


def check_count(groups, settings):
    wanted = settings["groups"]
    detail = f"{counted(len(groups), 'group')}, {wanted} planned"
    if wanted < 1:
        detail += " (the settings plan no group)"
    return wanted > 0 and len(groups) == wanted, detail


def expected_mix(settings, masters):
    inputs = sum(count * len(pin_kinds(masters, master)[0]) for master, count in settings["mix"].items())
    wanted = Counter(settings["mix"])
    wanted[settings["tie"]] = math.ceil(inputs / settings["tie_loads"])
    return wanted, inputs


def check_mix(groups, design, settings, masters):
    wanted, inputs = expected_mix(settings, masters)
    ties = wanted[settings["tie"]]
    faults = []
    for group, cells in sorted(groups.items()):
        have = Counter(design["spares"][cell]["master"] for cell in cells)
        if have != wanted:
            differences = [f"{master} {have[master]} of {wanted[master]}"
                           for master in sorted(set(have) | set(wanted)) if have[master] != wanted[master]]
            faults.append(f"{group_name(group)} ({', '.join(differences)})")
    for name in design["misnamed"]:
        faults.append(f"{name} (name outside the pattern)")
    detail = f"{sum(settings['mix'].values())} cells with {inputs} inputs and {ties} ties wanted in each group"
    if faults:
        detail += f"; {counted(len(faults), 'difference')}: {listed(faults)}"
    return bool(groups) and not faults, detail


def check_box(groups, design, settings, row_height):
    units = design["units"]
    widest = (0, None)
    tallest = (0, None)
    faults = []
    for group, cells in sorted(groups.items()):
        boxes = [design["spares"][cell]["box"] for cell in cells]
        if None in boxes:
            faults.append(f"{group_name(group)} has unplaced cells")
            continue
        width = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) / units
        rows = round((max(box[3] for box in boxes) - min(box[1] for box in boxes)) / row_height)
        widest = max(widest, (width, group))
        tallest = max(tallest, (rows, group))
        if width > settings["box_um"] + 1e-9 or rows > settings["box_rows"]:
            faults.append(f"{group_name(group)} {width:.3f} um by {rows} rows")
    detail = f"widest {widest[0]:.3f} um"
    if widest[1]:
        detail += f" ({group_name(widest[1])}), highest {tallest[0]} rows ({group_name(tallest[1])})"
    detail += f", limit {settings['box_um']} um by {settings['box_rows']} rows"
    if faults:
        detail += f"; {counted(len(faults), 'group')} over: {listed(faults)}"
    return bool(groups) and not faults, detail


def worst_on_line(y, left, right, groups):
    """Largest distance to the nearest group along y from left to right, and where.

    Along a horizontal line the distance to one group is |x - centre| + depth, so the
    lower envelope over the groups is exact: its maxima lie at the ends of the segment
    or where the rising side of a group to the left meets the falling side of one to
    the right."""
    vees = []
    for low_sum, high_sum, low_difference, high_difference in groups:
        near = min(low_sum - y, low_difference + y)
        far = max(high_sum - y, high_difference + y)
        vees.append(((near + far) / 2, (far - near) / 2))
    vees.sort()
    count = len(vees)
    falling = [math.inf] * (count + 1)
    for index in range(count - 1, -1, -1):
        falling[index] = min(falling[index + 1], vees[index][0] + vees[index][1])

    rising = math.inf
    index = 0
    while index < count and vees[index][0] <= left:
        rising = min(rising, vees[index][1] - vees[index][0])
        index += 1
    best = (-math.inf, left)
    start = left
    while True:
        end = vees[index][0] if index < count and vees[index][0] < right else right
        cross = (falling[index] - rising) / 2
        x = min(max(cross, start), end)
        value = min(x + rising, falling[index] - x)
        if value > best[0]:
            best = (value, x)
        if end >= right:
            return best
        while index < count and vees[index][0] <= end:
            rising = min(rising, vees[index][1] - vees[index][0])
            index += 1
        start = end


def check_coverage(groups, design, settings, sites, complete, reaching):
    units = design["units"]
    reach = settings["reach_um"]
    extents = {}
    names = []
    for group in sorted(complete):
        boxes = [design["spares"][cell]["box"] for cell in groups[group]]
        if None in boxes:
            continue
        corners = [(x, y) for box in boxes for x in (box[0], box[2]) for y in (box[1], box[3])]
        extents[group] = (min(x + y for x, y in corners), max(x + y for x, y in corners),
                          min(x - y for x, y in corners), max(x - y for x, y in corners))
        names.append(group)
    if not extents:
        return False, f"no placed group to reach the rows from ({len(complete)} {reaching})"
    values = [extents[group] for group in names]

    # Each row is read on horizontal lines an eighth of a row apart, each of them exactly
    # along x (sampling site edges alone would miss up to half a site, 0.027 um). The distance
    # to a group changes by no more than a point moves (Manhattan), so a point between two
    # lines is at most half their spacing (0.017 um) worse than the nearer line, and that
    # half spacing is added to the figure.
    worst = (-math.inf, 0, 0)
    spacing = 0
    for site, x, y, across, down, step_x, step_y in design["rows"]:
        if site not in sites:
            raise InputError(f"site {site} of the rows is not in the LEFs")
        site_width, site_height = (round(size * units) for size in sites[site])
        right = x + (across - 1) * step_x + site_width
        top = y + (down - 1) * step_y + site_height
        lines = math.ceil((top - y) * LINES_PER_ROW / site_height)
        spacing = max(spacing, (top - y) / lines)
        for line in range(lines + 1):
            height = y + (top - y) * line / lines
            value, where = worst_on_line(height, x, right, values)
            if value > worst[0]:
                worst = (value, where, height)

    value, x, y = worst
    nearest = min(names, key=lambda group: max(x + y - extents[group][0], extents[group][1] - x - y,
                                               x - y - extents[group][2], extents[group][3] - x + y))
    figure = (value + spacing / 2) / units
    detail = (f"worst point ({x / units:.3f}, {y / units:.3f}) um lies {value / units:.3f} um from the farthest cell of "
              f"{group_name(nearest)}, {figure:.3f} um with half the line spacing, limit {reach} um, "
              f"{len(names)} {reaching}")
    return figure <= reach, detail


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def check_keepouts(design, settings, blockages):
    halo = round(settings["halo_um"] * design["units"])
    keepouts = [(f"halo of {name}", (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
                for name, box in design["macros"]]
    keepouts += [(f"blockage at ({box[0] / design['units']:.3f}, {box[1] / design['units']:.3f})", box)
                 for box in blockages]
    faults = []
    for name, cell in sorted(design["spares"].items()):
        if cell["box"] is None:
            faults.append(f"{name} unplaced")
            continue
        for where, box in keepouts:
            if overlaps(cell["box"], box):
                faults.append(f"{name} in the {where}")
    if not design["macros"]:
        return False, "no macro (LEF CLASS BLOCK) in the design"
    detail = (f"{counted(len(design['spares']), 'spare cell')} against {counted(len(design['macros']), 'macro')} grown by "
              f"{settings['halo_um']} um and {counted(len(blockages), 'placement blockage')}")
    if faults:
        detail += f"; {counted(len(faults), 'overlap')}: {listed(faults)}"
    return bool(design["spares"]) and not faults, detail


def rail_pins(design):
    explicit = set()
    wildcard = set()
    for pairs in design["special"].values():
        for instance, pin in pairs:
            if instance == "*":
                wildcard.add(pin)
            else:
                explicit.add((instance, pin))
    return explicit, wildcard


def on_rail(instance, pin, rails):
    return (instance, pin) in rails[0] or pin in rails[1]


def check_ties(design, settings, masters, pin_nets, rails, used_groups):
    spares = design["spares"]
    tie = settings["tie"]
    output = pin_kinds(masters, tie)[1]
    if len(output) != 1:
        raise InputError(f"tie cell {tie} has {len(output)} output pins in the LEFs")
    output = output[0]
    faults = []
    most = 0
    driven = set()
    unloaded = 0
    ties = [name for name, cell in sorted(spares.items()) if cell["master"] == tie]
    for name in ties:
        group = spares[name]["group"]
        nets = pin_nets.get((name, output), [])
        if on_rail(name, output, rails):
            faults.append(f"{name} drives a rail")
        elif not nets and group in used_groups:
            unloaded += 1
            continue
        if len(nets) != 1:
            faults.append(f"{name} is on {len(nets)} nets")
            continue
        net = nets[0]
        driven.add(net)
        match = TIE_NET.match(net)
        if not match or match.group(1, 2) != group:
            faults.append(f"{name} drives {net}, not a tie net of {group_name(group)}")
        loads = [pair for pair in design["nets"][net] if pair != (name, output)]
        most = max(most, len(loads))
        if len(loads) > settings["tie_loads"]:
            faults.append(f"{net} has {len(loads)} loads")
        if not loads:
            faults.append(f"{net} has no load")
        for instance, pin in loads:
            cell = spares.get(instance)
            if (cell is None or cell["group"] != group or cell["master"] == tie
                    or pin not in pin_kinds(masters, cell["master"])[0]):
                faults.append(f"{net} reaches {instance} {pin}")
    for net in sorted(design["nets"]):
        if TIE_NET.match(net) and net not in driven:
            faults.append(f"{net} has no tie cell of its group")
    detail = f"{counted(len(ties), 'tie cell')}, at most {counted(most, 'load')} each, limit {settings['tie_loads']}"
    if unloaded:
        detail += f", {unloaded} left without a net in groups of used cells"
    if faults:
        detail += f"; {counted(len(faults), 'fault')}: {listed(faults)}"
    return bool(ties) and not faults, detail


def tie_drivers(design, settings, masters):
    """Tie nets and the group of the tie cell that drives each."""
    output = pin_kinds(masters, settings["tie"])[1]
    drivers = {}
    for net, pairs in design["nets"].items():
        for instance, pin in pairs:
            cell = design["spares"].get(instance)
            if cell and cell["master"] == settings["tie"] and pin in output:
                drivers.setdefault(net, set()).add(cell["group"])
    return drivers


def check_inputs(design, settings, masters, pin_nets, rails, used):
    drivers = tie_drivers(design, settings, masters)
    faults = []
    checked = 0
    for name, cell in sorted(design["spares"].items()):
        if cell["master"] == settings["tie"] or name in used:
            continue
        for pin in pin_kinds(masters, cell["master"])[0]:
            checked += 1
            nets = pin_nets.get((name, pin), [])
            if on_rail(name, pin, rails):
                faults.append(f"{name} {pin} on a rail")
            elif not nets:
                faults.append(f"{name} {pin} open")
            elif len(nets) > 1:
                faults.append(f"{name} {pin} on {len(nets)} nets")
            else:
                match = TIE_NET.match(nets[0])
                if not match or match.group(1, 2) != cell["group"] or drivers.get(nets[0]) != {cell["group"]}:
                    faults.append(f"{name} {pin} on {nets[0]}")
    detail = f"{checked} inputs of the {'unused ' if used else ''}spare logic cells"
    if faults:
        detail += f"; {counted(len(faults), 'input')} not on a tie net of their group: {listed(faults)}"
    return checked > 0 and not faults, detail


def check_outputs(design, settings, masters, pin_nets, rails, used):
    faults = []
    checked = 0
    for name, cell in sorted(design["spares"].items()):
        if cell["master"] == settings["tie"] or name in used:
            continue
        for pin in pin_kinds(masters, cell["master"])[1]:
            checked += 1
            nets = pin_nets.get((name, pin), [])
            if nets or on_rail(name, pin, rails):
                faults.append(f"{name} {pin} on {listed(nets) or 'a rail'}")
    detail = f"{checked} outputs of the {'unused ' if used else ''}spare logic cells"
    if faults:
        detail += f"; {counted(len(faults), 'output')} connected: {listed(faults)}"
    return checked > 0 and not faults, detail


def free_cells(design, settings, masters, pin_nets, rails, used):
    """Unused spare logic cells with every input on a tie net of their group and every output open."""
    drivers = tie_drivers(design, settings, masters)
    free = set()
    for name, cell in design["spares"].items():
        if cell["master"] == settings["tie"] or name in used:
            continue
        inputs, outputs = pin_kinds(masters, cell["master"])
        tied = True
        for pin in inputs:
            nets = pin_nets.get((name, pin), [])
            match = TIE_NET.match(nets[0]) if len(nets) == 1 else None
            if (not match or match.group(1, 2) != cell["group"] or drivers.get(nets[0]) != {cell["group"]}
                    or on_rail(name, pin, rails)):
                tied = False
        if tied and not any(pin_nets.get((name, pin)) or on_rail(name, pin, rails) for pin in outputs):
            free.add(name)
    return free


def check_used(design, settings, masters, pin_nets, rails, used, watched_nets):
    faults = []
    cells = sorted({cell for cell, _ in used if SPARE_CELL.match(cell)})
    for name in cells:
        cell = design["spares"].get(name)
        if cell is None:
            faults.append(f"{name} is not in the DEF")
            continue
        if cell["master"] == settings["tie"]:
            faults.append(f"{name} is a tie cell")
            continue
        inputs, outputs = pin_kinds(masters, cell["master"])
        for pin in sorted(pin for listed_cell, pin in used if listed_cell == name and pin not in inputs + outputs):
            faults.append(f"{name} {pin} is not a signal pin of {cell['master']}")
        for pin in inputs + outputs:
            wanted = used.get((name, pin))
            nets = [plain(net) for net in pin_nets.get((name, pin), [])]
            ties = [net for net in nets if TIE_NET.match(net)]
            if on_rail(name, pin, rails):
                faults.append(f"{name} {pin} on a rail")
            elif ties:
                faults.append(f"{name} {pin} left on {ties[0]}")
            elif wanted is None and pin in inputs:
                faults.append(f"{name} {pin} not in the list, on {listed(nets) or 'no net'}")
            elif wanted is None and nets:
                faults.append(f"{name} {pin} on {listed(nets)}, listed open")
            elif wanted is not None and nets != [wanted]:
                faults.append(f"{name} {pin} on {listed(nets) or 'no net'}, listed {wanted}")

    # pins of other cells that the fix moves
    others = [(cell, pin, net) for (cell, pin), net in used.items() if not SPARE_CELL.match(cell)]
    for cell, pin, wanted in others:
        nets = watched_nets.get((cell, pin), [])
        if nets != [wanted]:
            faults.append(f"{cell} {pin} on {listed(nets) or 'no net'}, listed {wanted}")

    groups = {design["spares"][name]["group"] for name in cells if name in design["spares"]}
    detail = (f"{counted(len(cells), 'used cell')} in {counted(len(groups), 'group')} and "
              f"{counted(len(others), 'pin')} of other cells against the list")
    if faults:
        detail += f"; {counted(len(faults), 'fault')}: {listed(faults)}"
    return not faults, detail


def main():
    parser = argparse.ArgumentParser(description="Spare-cell groups of a final DEF.")
    parser.add_argument("final", help="final DEF")
    parser.add_argument("floorplan", help="floorplan DEF with the hold-buffer blockages")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="list of the spare pins that a fix uses, with their nets")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        used = read_used(arguments.used) if arguments.used else {}
        watched = {cell for cell, _ in used if not SPARE_CELL.match(cell)}
        masters, sites = read_lefs(arguments.lef)
        for master in list(settings["mix"]) + [settings["tie"]]:
            pin_kinds(masters, master)
        design = read_design(arguments.final, masters, watched)
        units, die, blockages = read_floorplan(arguments.floorplan)
        if (units, die) != (design["units"], design["die"]):
            raise InputError(f"{arguments.floorplan}: units or die area differ from those of the final DEF")
        blockages += design["blockages"]

        # connections of the spare cells
        pin_nets = defaultdict(list)
        for net, pairs in design["nets"].items():
            for instance, pin in pairs:
                cell = design["spares"].get(instance)
                if cell is None:
                    continue
                if pin not in masters[cell["master"]]["pins"]:
                    raise InputError(f"net {net} names pin {pin} of {instance}, which {cell['master']} lacks")
                pin_nets[(instance, pin)].append(net)
        rails = rail_pins(design)
        watched_nets = defaultdict(list)
        for net, pairs in design["nets"].items():
            for instance, pin in pairs:
                if plain(instance) in watched:
                    watched_nets[(plain(instance), pin)].append(plain(net))
        used_cells = {cell for cell, _ in used if SPARE_CELL.match(cell)}
        used_groups = {design["spares"][cell]["group"] for cell in used_cells if cell in design["spares"]}

        groups = defaultdict(list)
        for name, cell in design["spares"].items():
            groups[cell["group"]].append(name)
        row_sites = {row[0] for row in design["rows"]}
        if not row_sites <= set(sites):
            raise InputError(f"sites {listed(sorted(row_sites - set(sites)))} of the rows are not in the LEFs")
        row_height = min(round(sites[site][1] * design["units"]) for site in row_sites)

        results = [("group count", check_count(groups, settings))]
        items = ["mix", "box", "coverage", "keep-outs", "ties", "inputs tied", "outputs open"] + ["used cells"] * bool(used)
        if not groups:
            results += [(item, (False, "no spare cell in the DEF")) for item in items]
        else:
            wanted = expected_mix(settings, masters)[0]
            if used:
                # a group reaches the rows while it keeps a free cell of every kind of the mix
                free = Counter()
                for name in free_cells(design, settings, masters, pin_nets, rails, used_cells):
                    free[design["spares"][name]["group"], design["spares"][name]["master"]] += 1
                complete = [group for group in groups if all(free[group, master] for master in settings["mix"])]
                reaching = "groups with a free cell of each kind"
            else:
                complete = [group for group, cells in groups.items()
                            if Counter(design["spares"][cell]["master"] for cell in cells) == wanted]
                reaching = "complete groups"
            results += zip(items, [
                check_mix(groups, design, settings, masters),
                check_box(groups, design, settings, row_height),
                check_coverage(groups, design, settings, sites, complete, reaching),
                check_keepouts(design, settings, blockages),
                check_ties(design, settings, masters, pin_nets, rails, used_groups),
                check_inputs(design, settings, masters, pin_nets, rails, used_cells),
                check_outputs(design, settings, masters, pin_nets, rails, used_cells)]
                + [check_used(design, settings, masters, pin_nets, rails, used, watched_nets)] * bool(used))
    except InputError as error:
        print(f"spares: cannot check: {error}")
        return 2
    except (ValueError, IndexError, KeyError) as error:
        print(f"spares: cannot check: {type(error).__name__} {error}")
        return 2

    area = sum(masters[cell["master"]]["size"][0] * masters[cell["master"]]["size"][1]
               for cell in design["spares"].values())
    print(f"INFO spare cells: {len(design['spares'])} in {counted(len(groups), 'group')}")
    print(f"INFO spare area: {area:.2f} um2")
    if used:
        print(f"INFO used list: {arguments.used}, {len(used_cells)} spare cells")
    failed = 0
    for name, (passed, detail) in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
