#!/usr/bin/env python3
# Writes OUT.def, a copy of IN.def (the spare-cell ECO's final DEF) changed by the edits of
# tests/cases/spares/CASE.edit, as a bad input on which checks/spares.py must fail.
#
#   make_case.py CASE IN.def OUT.def
#
# remove_group N        deletes every cell of the Nth spare group in COMPONENTS order and its tie nets
# connect_output N M    adds the output of the Nth spare logic cell to the Mth net not named spare_*
# leave_tied CELL PIN NET  moves the pin of a spare cell that a fix uses from its net back onto the tie net NET

import os
import re
import sys
from collections import Counter

SPARE_CELL = re.compile(r"spare_(\d+)_(\d+)_\S+$")
TIE_NET = re.compile(r"spare_(\d+)_(\d+)_tie\d+$")


def read_edits(case):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), case + ".edit")
    edits = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words:
                edits.append((words[0], [int(word) if word.isdigit() else word for word in words[1:]]))
    return edits


def entries(path):
    """Yield (section, words, line) for every line; words are split only for section
    headers and entry starts, since the wiring lines are most of the file."""
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split() if line[:1].isupper() or line.lstrip().startswith("- ") else []
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"] and words[1:2] == [section]:
                section = None
            yield section, words, line


def find(path, edits):
    groups = []
    cells = Counter()
    tie_nets = Counter()
    logic = []
    nets = []
    for section, words, _ in entries(path):
        if words[:1] != ["-"]:
            continue
        if section == "COMPONENTS":
            match = SPARE_CELL.match(words[1])
            if match:
                if match.group(1, 2) not in groups:
                    groups.append(match.group(1, 2))
                cells[match.group(1, 2)] += 1
                if not words[2].startswith("TIE"):
                    logic.append((words[1], words[2]))
        elif section == "NETS":
            match = TIE_NET.match(words[1])
            if match:
                tie_nets[match.group(1, 2)] += 1
            elif not words[1].startswith("spare"):
                nets.append(words[1])

    edit = {"group": None, "cells": 0, "nets": 0, "added": {}, "moved": None}
    for action, numbers in edits:
        if action == "remove_group":
            edit["group"] = groups[numbers[0] - 1]
            edit["cells"] = cells[edit["group"]]
            edit["nets"] = tie_nets[edit["group"]]
        elif action == "connect_output":
            cell, master = logic[numbers[0] - 1]
            pin = "QN" if master.startswith(("SDF", "DFF")) else "Y"
            edit["added"][nets[numbers[1] - 1]] = f"( {cell} {pin} )"
        elif action == "leave_tied":
            cell, pin, net = numbers
            edit["moved"] = f"( {cell} {pin} )"
            edit["added"][net] = edit["moved"]
        else:
            raise ValueError(f"unknown edit {action}")
    return edit


def main():
    if len(sys.argv) != 4:
        print("usage: make_case.py CASE IN.def OUT.def")
        return 2
    case, source, target = sys.argv[1:]
    edit = find(source, read_edits(case))
    added = dict(edit["added"])

    def removed(pattern, name):
        match = pattern.match(name)
        return bool(match) and match.group(1, 2) == edit["group"]

    skipping = False
    taken = 0
    with open(target, "w") as out:
        for section, words, line in entries(source):
            if skipping:
                skipping = ";" not in line
                continue
            if words[:1] == ["COMPONENTS"]:
                line = f"COMPONENTS {int(words[1]) - edit['cells']} ;\n"
            elif words[:1] == ["NETS"]:
                line = f"NETS {int(words[1]) - edit['nets']} ;\n"
            elif section == "COMPONENTS" and words[:1] == ["-"] and removed(SPARE_CELL, words[1]):
                skipping = ";" not in line
                continue
            elif section == "NETS" and words[:1] == ["-"] and removed(TIE_NET, words[1]):
                skipping = ";" not in line
                continue

            # the moved pin leaves its net, which may list it on a continuation line
            if section == "NETS" and edit["moved"] and edit["moved"] in line:
                taken += line.count(edit["moved"])
                line = line.replace(f" {edit['moved']}", "")
            if section == "NETS" and words[:1] == ["-"] and words[1] in added:
                line = line.replace(f"- {words[1]}", f"- {words[1]} {added.pop(words[1])}", 1)
            out.write(line)
    if added:
        raise ValueError(f"net {next(iter(added))} was not found")
    if edit["moved"] and taken != 1:
        raise ValueError(f"{edit['moved']} was found on {taken} nets, not one")
    tied = f", {edit['moved']} left on its tie net" if edit["moved"] else ""
    print(f"make_case: {case}: {edit['cells']} cells and {edit['nets']} nets removed, "
          f"{len(edit['added']) - bool(edit['moved'])} outputs connected{tied}, {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
