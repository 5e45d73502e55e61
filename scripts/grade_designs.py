#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_designs.py : design files of a speed grade
# ----------------------------------------------------------------------------
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--tree", required=True, help="folder of the changed sources")
parser.add_argument("--grade", required=True, help="grade name, such as 1100")
parser.add_argument("--period-ns", type=float, required=True, help="clk period of the grade")
arguments = parser.parse_args()

# The grade keeps every key of release 1.3's files, the bench runs included, and
# changes only the clk period and the folder of its constraints.
for source, level in (("design.json", "buc"), ("designs/buc_lane.json", "buc_lane")):
    with open(os.path.join(arguments.tree, source)) as file:
        design = json.load(file)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit("grade_designs: %s has %d clk entries" % (source, len(clocks)))
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns
    grade_level = "%s_%s" % (level, arguments.grade)
    old_folder = "constraints/%s/" % level
    design["flow"]["sdc"] = [name.replace(old_folder, "constraints/%s/" % grade_level) for name in design["flow"]["sdc"]]
    if any(grade_level not in name for name in design["flow"]["sdc"]):
        raise SystemExit("grade_designs: %s names constraints outside %s" % (source, old_folder))
    target = os.path.join(arguments.tree, "designs", grade_level + ".json")
    with open(target, "w") as file:
        json.dump(design, file, indent=1)
        file.write("\n")
    print("grade_designs: wrote %s, clk %.3f ns" % (target, arguments.period_ns))
