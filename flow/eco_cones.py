#!/usr/bin/env python3
# Compares the final netlist of a layout with a new synthesized netlist of the
# same design, and writes for the layout's ECO script the points whose logic
# changed and the part of the new netlist's fan-in cones of them that the
# layout does not already hold.
#
#   eco_cones.py [--leave=PORT_PATTERN]... [--prefix=NAME] LAYOUT.v NEW.v OUT_DIR LIB...
#
# Registers, clock gates, macros and ports are the points and the leaves,
# matched by name. The logic between them is simulated with random words on
# the leaves. A point whose words differ has changed. A register of the new
# netlist that the layout lacks is written out as a new register, with its
# data cone and a clock reference. A net of a new cone whose words equal
# those of a net of the layout is taken from the layout and not copied. Equal
# words do not prove two nets equal: the equivalence checks of the ECO's
# sign-off do that on the final netlist.

import fnmatch
import hashlib
import os
import re
import sys

WIDTH = 2048
# words with fewer ones or zeros than this are too plain to match a net by
PLAIN = 64
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = pin = None
        pending = ""
        with open(path) as text:
            for line in text:
                line = pending + re.sub(r"/\*.*?\*/", "", line)
                pending = ""
                if line.rstrip().endswith("\\"):
                    pending = line.rstrip()[:-1]
                    continue
                opened = re.match(r"\s*(\w+)\s*\((.*?)\)\s*\{", line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "sequential": False})
                    elif kind in ("pin", "bus") and cell is not None and stack.count("pin") + stack.count("bus") == 1:
                        pin = cell["pins"].setdefault(name, {"direction": None, "function": None, "clock": None})
                    elif kind in ("ff", "latch", "statetable", "memory", "ff_bank", "latch_bank") and cell is not None:
                        cell["sequential"] = True
                        if kind == "ff":
                            cell["flop"] = True
                attribute = re.match(r'\s*(direction|function|clock)\s*:\s*"?([^";]*)"?\s*;', line)
                if attribute and pin is not None and stack and stack[-1] in ("pin", "bus"):
                    pin[attribute.group(1)] = attribute.group(2).strip()
                for _ in range(line.count("}")):
                    if not stack:
                        break
                    kind = stack.pop()
                    if kind in ("pin", "bus"):
                        pin = None
                    elif kind == "cell":
                        cell = None
    for cell in cells.values():
        outputs = [p for p in cell["pins"].values() if p["direction"] == "output"]
        if any(p["function"] is None for p in outputs) or not outputs:
            cell["sequential"] = True
        for name, pin in cell["pins"].items():
            if pin["direction"] == "output" and pin["function"] and not cell["sequential"]:
                pin["python"] = compile_function(pin["function"])
    return cells


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return compile(expression.strip(), function, "eval")


def split_nets(value):
    value = value.strip()
    if value.startswith("{"):
        return [part.strip() for part in value[1:-1].split(",")]
    return [value]


def read_netlist(path, cells):
    instances = {}
    ports = {"input": [], "output": []}
    with open(path) as text:
        body = text.read()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports[direction] += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports[direction].append(name)
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", connections):
            nets = [n[1:].strip() if n.startswith("\\") else n for n in split_nets(value)]
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        instances[name] = (master, pins)
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit(f"eco cones: {path} has assign statements, which this reader does not take")
    return instances, ports


def direction_of(cells, master, pin):
    cell = cells.get(master)
    if cell is None:
        sys.exit(f"eco cones: no Liberty cell {master}")
    base = pin.split("[")[0]
    if base not in cell["pins"]:
        sys.exit(f"eco cones: no pin {pin} on {master}")
    return cell["pins"][base]["direction"]


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances, self.ports = read_netlist(path, cells)
        self.driver = {}
        for port in self.ports["input"]:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if direction_of(cells, master, pin) == "output":
                    if net in self.driver:
                        sys.exit(f"eco cones: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
        self.values = {}

    def combinational(self, name):
        return not self.cells[self.instances[name][0]]["sequential"]

    def leaf_key(self, net):
        source = self.driver.get(net)
        if source is None:
            return ("open", net)
        if source[0] == "port":
            return ("port", source[1])
        name, pin = source
        master = self.instances[name][0]
        function = self.cells[master]["pins"][pin.split("[")[0]]["function"] or ""
        if function.strip() in ("IQ", "IQN"):
            return ("state", name, function.strip())
        return ("pin", name, pin)

    def value(self, net):
        if net in ("1'h0", "1'b0"):
            return 0
        if net in ("1'h1", "1'b1"):
            return MASK
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or source[0] == "port" or not self.combinational(source[0]):
                self.values[current] = leaf_word(self.leaf_key(current))
                stack.pop()
                continue
            master, pins = self.instances[source[0]]
            missing = [n for p, n in pins.items() if direction_of(self.cells, master, p) == "input"
                       and n not in self.values and not n.startswith("1'")]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.value_known(n) for p, n in pins.items() if direction_of(self.cells, master, p) == "input"}
            code = self.cells[master]["pins"][source[1]]["python"]
            self.values[current] = eval(code, {"MASK": MASK, "pins": inputs}) & MASK
            stack.pop()
        return self.values[net]

    def inputs_of(self, name):
        master, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if direction_of(self.cells, master, pin) == "input"]

    def outputs_of(self, name):
        master, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if direction_of(self.cells, master, pin) == "output"]

    def sinks(self):
        if not hasattr(self, "_sinks"):
            self._sinks = {}
            for name in self.instances:
                for pin, net in self.inputs_of(name):
                    self._sinks.setdefault(net, []).append((name, pin))
        return self._sinks

    def topological(self, names):
        placed = set()
        order = []
        for start in sorted(names):
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in placed:
                    continue
                if expanded:
                    placed.add(name)
                    order.append(name)
                    continue
                stack.append((name, True))
                for pin, net in self.inputs_of(name):
                    source = self.driver.get(net)
                    if source and source[0] in names and source[0] not in placed:
                        stack.append((source[0], False))
        return order

    # words of the outputs of cells in order, with some input pins given other words
    def evaluate(self, order, overrides):
        local = {}
        for name in order:
            master = self.instances[name][0]
            inputs = {}
            for pin, net in self.inputs_of(name):
                inputs[pin] = overrides.get((name, pin), local[net] if net in local else self.value_known(net))
            for pin, net in self.outputs_of(name):
                code = self.cells[master]["pins"][pin.split("[")[0]]["python"]
                local[net] = eval(code, {"MASK": MASK, "pins": inputs}) & MASK
        return local

    def value_known(self, net):
        if net.startswith("1'"):
            return MASK if net.endswith("1") else 0
        return self.values[net]

    def is_clock_pin(self, master, pin):
        return self.cells[master]["pins"][pin.split("[")[0]].get("clock") == "true"

    def points(self):
        found = {}
        for name, (master, pins) in self.instances.items():
            if self.combinational(name):
                continue
            for pin, net in pins.items():
                if direction_of(self.cells, master, pin) == "input" and not self.is_clock_pin(master, pin):
                    found[(name, pin)] = net
        for port in self.ports["output"]:
            found[("port", port)] = port
        return found

    def cone(self, nets):
        inside = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            source = self.driver.get(net)
            if source is None or source[0] == "port" or not self.combinational(source[0]) or source[0] in inside:
                continue
            inside.add(source[0])
            master, pins = self.instances[source[0]]
            stack += [n for p, n in pins.items() if direction_of(self.cells, master, p) == "input"]
        return inside


def leaf_word(key):
    if key[0] == "state" and key[2] == "IQN":
        return ~leaf_word((key[0], key[1], "IQ")) & MASK
    digest = b"".join(hashlib.blake2b(f"{key}/{part}".encode(), digest_size=64).digest() for part in range(WIDTH // 512))
    return int.from_bytes(digest, "little") & MASK


def tcl_word(text):
    return "{" + text + "}"


# One signal of the layout's changed cones may be all that differs: the change
# then needs only that the cones read another signal in its place. A signal is
# a net with every net of the same or the opposite words (its buffers and
# inverters). For each signal that reaches every changed point, the words that
# it would have to carry are worked out bit by bit, and a net of the layout or
# of the new netlist that carries them is looked for, alone or through one
# two-input gate with the signal that it replaces. Only cells that feed the
# changed points and nothing else are rewired.
GATES = {
    "AND2x2_ASAP7_75t_R": lambda a, b: a & b,
    "OR2x2_ASAP7_75t_R": lambda a, b: a | b,
    "NAND2x1_ASAP7_75t_R": lambda a, b: ~(a & b) & MASK,
    "NOR2x1_ASAP7_75t_R": lambda a, b: ~(a | b) & MASK,
}


def find_substitution(old, new, old_points, new_points, changed):
    cone = old.cone([old_points[point] for point in changed])
    point_pins = {point for point in changed if point[0] != "port"}
    shrinking = True
    while shrinking:
        shrinking = False
        for name in sorted(cone):
            for pin, net in old.outputs_of(name):
                outside = net in old.ports["output"] or any(
                    sink not in cone and (sink, sink_pin) not in point_pins for sink, sink_pin in old.sinks().get(net, []))
                if outside:
                    cone.discard(name)
                    shrinking = True
                    break
    order = old.topological(cone)
    for net in list(old.driver):
        old.value(net)
    for net in list(new.driver):
        new.value(net)
    targets = {point: new.value(new_points[point]) for point in changed}

    reach = {}
    for point in changed:
        reach.setdefault(old_points[point], set()).add(point)
    for name in reversed(order):
        below = set()
        for pin, net in old.outputs_of(name):
            below |= reach.get(net, set())
        for pin, net in old.inputs_of(name):
            reach.setdefault(net, set()).update(below)

    signals = {}
    for net, points in reach.items():
        word = old.value_known(net) if not net.startswith("1'") else 0
        if net in {old_points[point] for point in changed} or plain(word):
            continue
        signals.setdefault(min(word, ~word & MASK), set()).add(net)

    offers = [("old", net, old.values[net]) for net in sorted(old.driver) if not plain(old.values[net])]
    offers += [("new", net, new.values[net]) for net in sorted(new.driver) if not plain(new.values[net])]

    def output_words(overrides):
        local = old.evaluate(order, overrides)
        return {point: local.get(old_points[point], old.value_known(old_points[point])) for point in changed}

    def match(required, care, here):
        found = []
        for side, net, word in offers:
            base = 0 if side == "old" else 1
            if (word ^ required) & care == 0:
                found.append((base, (side, net, False, None)))
            elif (~word ^ required) & care == 0:
                found.append((base + 1, (side, net, True, None)))
            if here is None:
                continue
            for gate, function in GATES.items():
                for inverted in (False, True):
                    other = ~word & MASK if inverted else word
                    if (function(here[1], other) ^ required) & care == 0:
                        found.append((base + 1 + inverted, (side, net, inverted, gate, here[0])))
        return found

    found = []
    for key in sorted(signals):
        nets = signals[key]
        points = set().union(*(reach[net] for net in nets))
        if len(points) != len(changed):
            continue
        positive = sorted(net for net in nets if old.value_known(net) == key)
        negative = sorted(net for net in nets if old.value_known(net) != key)
        sinks_positive = sorted(sink for net in positive for sink in old.sinks().get(net, []) if sink[0] in cone)
        sinks_negative = sorted(sink for net in negative for sink in old.sinks().get(net, []) if sink[0] in cone)
        overrides_low = {sink: 0 for sink in sinks_positive} | {sink: MASK for sink in sinks_negative}
        overrides_high = {sink: MASK for sink in sinks_positive} | {sink: 0 for sink in sinks_negative}
        low = output_words(overrides_low)
        high = output_words(overrides_high)
        zero_works = MASK
        one_works = MASK
        for point in changed:
            zero_works &= ~(low[point] ^ targets[point]) & MASK
            one_works &= ~(high[point] ^ targets[point]) & MASK
        if (zero_works | one_works) != MASK:
            continue
        care = zero_works ^ one_works
        required = one_works & care
        here = (positive[0], key) if positive else None
        for cost, replacement in match(required, care, here):
            found.append((cost, sorted(nets)[0], sinks_positive, sinks_negative, replacement, required, care))
    if not found:
        return None

    def size(replacement):
        return len(new.cone([replacement[1]])) if replacement[0] == "new" else 0

    found.sort(key=lambda entry: (entry[0] + size(entry[4]), len(entry[2]) + len(entry[3]), entry[1], entry[4][1]))
    cost, name, sinks_positive, sinks_negative, replacement, required, care = found[0]
    complement = None
    if sinks_negative:
        options = sorted(match(~required & MASK, care, None), key=lambda entry: entry[0] + size(entry[1]))
        complement = options[0][1] if options and options[0][0] + size(options[0][1]) < 2 else "invert"
    return name, sinks_positive, sinks_negative, replacement, complement


def plain(word):
    ones = bin(word).count("1")
    return ones < PLAIN or ones > WIDTH - PLAIN


# The clock of a new register is given by a register of the layout on the
# same clock net of the new netlist, the nearest by hierarchy, or else by the
# clock port that the net comes from through buffers and inverters.
def clock_reference(new, name, layout_names):
    master, pins = new.instances[name]
    clocks = [net for pin, net in pins.items() if new.is_clock_pin(master, pin)]
    if len(clocks) != 1:
        sys.exit(f"eco cones: new register {name} has {len(clocks)} clock pins")
    net = clocks[0]
    sharing = []
    for other, (other_master, other_pins) in new.instances.items():
        if other == name or other not in layout_names or not new.cells[other_master].get("flop"):
            continue
        if any(other_net == net and new.is_clock_pin(other_master, pin) for pin, other_net in other_pins.items()):
            sharing.append(other)
    if sharing:
        parts = name.split(".")

        def common(other):
            count = 0
            for mine, theirs in zip(parts, other.split(".")):
                if mine != theirs:
                    break
                count += 1
            return count

        return ("register", sorted(sharing, key=lambda other: (-common(other), other))[0])
    seen = set()
    while net not in seen:
        seen.add(net)
        source = new.driver.get(net)
        if source is None:
            break
        if source[0] == "port":
            return ("port", source[1])
        if not new.combinational(source[0]) or len(new.inputs_of(source[0])) != 1:
            break
        net = new.inputs_of(source[0])[0][1]
    sys.exit(f"eco cones: new register {name} has no clock path from a register of the layout or a clock port")


# cells of the layout that drive nothing once the given pins leave their nets
def dead_cells(old, moved):
    gone = set(moved)
    dead = set()
    stack = [old.instances[name][1][pin] if name != "port" else pin for name, pin in moved]
    while stack:
        net = stack.pop()
        source = old.driver.get(net)
        if source is None or source[0] == "port" or source[0] in dead or not old.combinational(source[0]):
            continue
        outputs = [output for pin, output in old.outputs_of(source[0])]
        if any(output in old.ports["output"] and ("port", output) not in gone for output in outputs):
            continue
        if any(sink[0] not in dead and sink not in gone for output in outputs for sink in old.sinks().get(output, [])):
            continue
        dead.add(source[0])
        stack += [net for pin, net in old.inputs_of(source[0])]
    return dead


def main():
    options = [a for a in sys.argv[1:] if a.startswith("--")]
    arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
    left_out = [a.split("=", 1)[1] for a in options if a.startswith("--leave=")]
    prefixes = [a.split("=", 1)[1] for a in options if a.startswith("--prefix=")]
    prefix = prefixes[-1] if prefixes else "eco1"
    unknown = [a for a in options if not a.startswith(("--leave=", "--prefix="))]
    if len(arguments) < 4 or unknown or not re.fullmatch(r"[A-Za-z]\w*", prefix):
        sys.exit("usage: eco_cones.py [--leave=PORT_PATTERN]... [--prefix=NAME] LAYOUT.v NEW.v OUT_DIR LIB...")
    old_path, new_path, out_dir = arguments[:3]
    cells = read_liberty(arguments[3:])
    old = Netlist(old_path, cells)
    new = Netlist(new_path, cells)

    # The scan swap puts an inverter ahead of D where a flop had Q, which flips
    # the stored value. No flop of this design has one, and none is matched here.
    flipped = [name for name in old.instances if name.endswith("_d_inv")]
    if flipped:
        sys.exit(f"eco cones: {len(flipped)} flops of the layout store their value inverted, which this script does not match")

    # registers that the layout lacks
    added = {}
    for name, (master, pins) in sorted(new.instances.items()):
        if name in old.instances or new.combinational(name):
            continue
        if not cells[master].get("flop"):
            sys.exit(f"eco cones: the layout has no {master} {name}, and only a register can be added")
        added[name] = master

    # points of the new netlist, found in the layout by name
    new_points = {point: net for point, net in new.points().items()
                  if not (point[0] == "port" and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in left_out))
                  and point[0] not in added}
    old_points = {}
    for point in new_points:
        name, pin = point
        if name == "port":
            old_points[point] = pin
            continue
        if name not in old.instances or pin not in old.instances[name][1]:
            sys.exit(f"eco cones: the layout has no pin {pin} on {name}")
        old_points[point] = old.instances[name][1][pin]

    changed = [point for point in sorted(new_points) if old.value(old_points[point]) != new.value(new_points[point])]
    print(f"eco cones: {len(new_points)} points compared on {WIDTH} random words, {len(changed)} changed")
    if not changed:
        sys.exit("eco cones: no point changed, so there is nothing to patch")

    if added:
        substitution = None
        print(f"eco cones: {len(added)} new registers, so the search for one signal that mends every changed point is skipped")
    else:
        substitution = find_substitution(old, new, old_points, new_points, changed)

    # nets of the layout that a new cone may take as they are
    old_cone = old.cone([old_points[point] for point in changed])
    reusable = {}
    for net, source in old.driver.items():
        if source[0] == "port" or not old.combinational(source[0]):
            continue
        word = old.value(net)
        if plain(word):
            continue
        if word not in reusable or (reusable[word][0] in old_cone and source[0] not in old_cone):
            reusable[word] = source

    made = {}
    leaves = {}
    taken = {}
    copied = set()

    def net_word(net):
        if net.startswith("1'"):
            return "const " + ("1" if net.endswith("1") else "0")
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"eco cones: net {net} of a new cone has no driver")
        if source[0] == "port" or not new.combinational(source[0]):
            leaves[net] = new.leaf_key(net)
            return " ".join(tcl_word(part) for part in leaves[net])
        word = new.value(net)
        if not plain(word) and word in reusable:
            taken[net] = reusable[word]
            return " ".join(tcl_word(part) for part in ("pin",) + taken[net])
        if source[0] not in copied:
            copied.add(source[0])
            master, pins = new.instances[source[0]]
            for pin, input_net in pins.items():
                if direction_of(cells, master, pin) == "input":
                    net_word(input_net)
        made.setdefault(net, f"{prefix}_net_{len(made)}")
        return "made " + made[net]

    extra = []

    def old_word(net):
        source = old.driver[net]
        if source[0] == "port" or not old.combinational(source[0]):
            return " ".join(tcl_word(part) for part in old.leaf_key(net))
        return " ".join(tcl_word(part) for part in ("pin",) + source)

    def extra_cell(master, connections):
        output = f"{prefix}_net_gate_{len(extra)}"
        extra.append((f"{prefix}_gate_{len(extra)}", master, connections + [("Y", "made " + output)]))
        return "made " + output

    def replacement_word(replacement):
        side, net, inverted, gate = replacement[:4]
        spec = old_word(net) if side == "old" else net_word(net)
        if inverted:
            spec = extra_cell("INVx1_ASAP7_75t_R", [("A", spec)])
        if gate:
            spec = extra_cell(gate, [("A", old_word(replacement[4])), ("B", spec)])
        return spec

    if substitution:
        name, sinks_positive, sinks_negative, replacement, complement = substitution
        spec = replacement_word(replacement)
        rewires = [(sink, pin, spec) for sink, pin in sinks_positive]
        if sinks_negative:
            opposite = extra_cell("INVx1_ASAP7_75t_R", [("A", spec)]) if complement == "invert" else replacement_word(complement)
            rewires += [(sink, pin, opposite) for sink, pin in sinks_negative]
        roots = {}
        side, net, inverted, gate = replacement[:4]
        print(f"eco cones: the changed points are mended by giving {len(rewires)} pins that read the signal of {name} "
              f"the {'inverted ' if inverted else ''}net {net} of the {'layout' if side == 'old' else 'new netlist'}"
              f"{' through a ' + gate if gate else ''}, or its complement")
    else:
        rewires = []
        roots = {point: net_word(new_points[point]) for point in changed}
        if not added:
            print(f"eco cones: no one net mends every changed point, so their whole cones are copied")
        dead = dead_cells(old, changed)
        print(f"eco cones: {len(dead)} cells of the layout will drive nothing once the changed points move")

    registers = []
    for name, master in added.items():
        connections = [(pin, net_word(net)) for pin, net in sorted(new.inputs_of(name))
                       if not new.is_clock_pin(master, pin)]
        reference = clock_reference(new, name, old.instances)
        registers.append((name, master, connections, reference))
        print(f"eco cones: new register {name} ({master}), clocked as {reference[0]} {reference[1]}")
    print(f"eco cones: {len(copied)} cells are copied and {len(taken)} nets of the layout taken as they are; "
          f"the layout's cones of the changed points hold {len(old_cone)} cells")

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "cones.tcl"), "w") as out:
        out.write(f"# written by flow/eco_cones.py from {old_path} and {new_path}\n")
        out.write("set eco_changed {\n")
        for (name, pin), spec in sorted(roots.items()):
            out.write(f"  {{{tcl_word(name)} {tcl_word(pin)} {{{spec}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewired {\n")
        for name, pin, spec in rewires:
            out.write(f"  {{{tcl_word(name)} {tcl_word(pin)} {{{spec}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for index, name in enumerate(sorted(copied)):
            master, pins = new.instances[name]
            connections = " ".join(f"{{{tcl_word(pin)} {{{net_word(net)}}}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{prefix}_cell_{index} {master} {{{connections}}}}}\n")
        for name, master, connections in extra:
            joined = " ".join(f"{{{pin} {{{spec}}}}}" for pin, spec in connections)
            out.write(f"  {{{name} {master} {{{joined}}}}}\n")
        out.write("}\n")
        out.write("set eco_combinational {\n")
        for master in sorted(m for m, cell in cells.items() if not cell["sequential"]):
            out.write(f"  {master}\n")
        out.write("}\n")
        if prefix != "eco1":
            out.write(f"set eco_prefix {prefix}\n")
        if registers:
            out.write("set eco_registers {\n")
            for name, master, connections, reference in registers:
                joined = " ".join(f"{{{tcl_word(pin)} {{{spec}}}}}" for pin, spec in connections)
                out.write(f"  {{{tcl_word(name)} {master} {{{joined}}} {{{reference[0]} {tcl_word(reference[1])}}}}}\n")
            out.write("}\n")
    with open(os.path.join(out_dir, "changed.txt"), "w") as out:
        for name, pin in changed:
            out.write(f"{name} {pin}\n")
    print(f"eco cones: {len(changed)} changed points, {f'{len(added)} new registers, ' if added else ''}"
          f"{len(copied) + len(extra)} new cells, "
          f"{len(made) + len(extra)} new nets, {len(leaves)} leaf nets, {len(taken)} nets taken from the layout, "
          f"{len(rewires)} pins rewired, in {out_dir}/cones.tcl")


if __name__ == "__main__":
    main()
