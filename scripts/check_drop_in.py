#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_drop_in.py : a grade's macros and bumps against release 1.3
# ----------------------------------------------------------------------------
import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True, help="release 1.3's final DEF of the level")
parser.add_argument("--grade", required=True, help="the grade's final DEF of the level")
parser.add_argument("--masters", required=True, nargs="+", help="masters whose instances must stand as released")
parser.add_argument("--released-config", help="release 1.3's sign-off configuration, for its bumps")
parser.add_argument("--grade-config", help="the grade's sign-off configuration, for its bumps")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def placed_macros(path, masters):
    found = {}
    die = None
    with open(path) as file:
        for line in file:
            if line.startswith("DIEAREA"):
                die = line.split(";")[0].strip()
            match = COMPONENT.match(line)
            if match and match.group(2) in masters:
                name, master, x, y, orient = match.groups()
                found[name] = (master, int(x), int(y), orient)
    if die is None:
        sys.exit("check_drop_in: no DIEAREA in %s" % path)
    return die, found


def bumps(path):
    with open(path, "rb") as file:
        sources = tomllib.load(file).get("power", {}).get("sources", {})
    if not sources:
        sys.exit("check_drop_in: %s has no [power] sources" % path)
    return {net: sorted(tuple(point) for point in points) for net, points in sources.items()}


failures = []
lines = []
masters = set(arguments.masters)

released_die, released = placed_macros(arguments.released, masters)
grade_die, grade = placed_macros(arguments.grade, masters)
if not released:
    sys.exit("check_drop_in: no instance of %s in %s" % (", ".join(sorted(masters)), arguments.released))

lines.append("%-5s die       %s" % ("PASS" if released_die == grade_die else "FAIL", grade_die))
if released_die != grade_die:
    failures.append("die")
moved = []
for name, place in sorted(released.items()):
    if grade.get(name) != place:
        moved.append("%s %s -> %s" % (name, place, grade.get(name, "missing")))
extra = sorted(set(grade) - set(released))
for name in extra:
    moved.append("%s added at %s" % (name, grade[name]))
verdict = "PASS" if not moved else "FAIL"
lines.append("%-5s macros    %d of %s placed as released%s" % (verdict, len(released) - len([m for m in moved if "added" not in m]),
             len(released), "" if not moved else ": " + "; ".join(moved[:4])))
if moved:
    failures.append("macros")

if arguments.released_config or arguments.grade_config:
    if not (arguments.released_config and arguments.grade_config):
        sys.exit("check_drop_in: bumps need both configurations")
    released_bumps = bumps(arguments.released_config)
    grade_bumps = bumps(arguments.grade_config)
    count = sum(len(points) for points in released_bumps.values())
    same = released_bumps == grade_bumps
    lines.append("%-5s bumps     %d feed points on %s %s" % ("PASS" if same else "FAIL", count, ", ".join(sorted(released_bumps)),
                 "as released" if same else "differ from release 1.3's"))
    if not same:
        failures.append("bumps")

with open(arguments.report, "w") as file:
    file.write("drop-in of %s against %s\n" % (arguments.grade, arguments.released))
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
