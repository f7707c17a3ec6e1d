#!/usr/bin/env python3
# Writes the design description of the patched copy: the files of design.json
# that the copy holds are taken from it, the rest stay where they are, and RTL
# files that the patches add are listed ahead of the top. A fourth argument
# names a file that lists every run of the patched bench.
import json
import os
import sys

source, copy, output = sys.argv[1:4]
design = json.load(open(source))

# the runs of the patched bench, one line of plusargs each, in place of design.json's
if len(sys.argv) > 4:
    with open(sys.argv[4]) as runs:
        bench_runs = [line.strip() for line in runs if line.strip() and not line.startswith("#")]
    if not bench_runs:
        sys.exit(f"design.py: {sys.argv[4]} names no runs")
    design["bench"]["plusargs"] = bench_runs


def moved(path):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


design["files"] = [moved(path) for path in design["files"]]

# RTL files that only the copy holds go ahead of the top's file
listed = {os.path.basename(path) for path in design["files"]}
added = sorted(os.path.join(copy, "rtl", name) for name in os.listdir(os.path.join(copy, "rtl"))
               if name.endswith(".sv") and name not in listed)
design["files"][-1:-1] = added
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
