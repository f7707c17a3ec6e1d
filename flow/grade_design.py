#!/usr/bin/env python3
# Writes the design description of the DDR5-8000 grade from that of release 1.1:
# the same RTL, bench and runs, with the grade's clock periods, and each run told
# mc_clk's period (sign-off appends core_clk's, +period_ns, itself).
# Usage: grade_design.py RELEASE_1_1_DESIGN CORE_PERIOD_NS MC_PERIOD_NS FUNC_SDC OUTPUT
import json
import sys

source, core_ns, mc_ns, func_sdc, output = sys.argv[1:6]
periods = {"core_clk": float(core_ns), "mc_clk": float(mc_ns)}
design = json.load(open(source))

ports = [clock["port"] for clock in design["clocks"]]
if sorted(ports) != sorted(periods):
    sys.exit(f"grade_design.py: {source} has clocks {ports}, not {sorted(periods)}")
for clock in design["clocks"]:
    clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]

runs = design["bench"]["plusargs"]
if not runs or any("+mc_period_ns=" in run for run in runs):
    sys.exit(f"grade_design.py: {source} has no runs, or runs that already set mc_clk's period")
design["bench"]["plusargs"] = [f"{run} +mc_period_ns={mc_ns}" for run in runs]
design["flow"]["sdc"] = [func_sdc]

with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
