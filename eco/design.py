#!/usr/bin/env python3
# Writes the design description of the patched copy: the files of design.json
# that the copy holds are taken from it, the rest stay where they are.
import json
import os
import sys

source, copy, output = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
