#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_activity.py : bit toggles of each lane copy in a VCD
# ----------------------------------------------------------------------------
# Usage: lane_activity.py WORKLOAD.vcd > lane_activity.csv
# Counts every bit change of every signal under g_lane[N] after the dump's first values,
# and gives each copy's count against copy 0's.

import collections
import re
import sys

lane_pattern = re.compile(r"g_lane\[(\d+)\]")
scope = []
lane_of = {}
width_of = {}
values = {}
toggles = collections.Counter()

with open(sys.argv[1]) as vcd:
    for line in vcd:
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            fields = line.split()
            found = lane_pattern.search(".".join(scope))
            if found and fields[3] not in lane_of:
                lane_of[fields[3]] = int(found.group(1))
                width_of[fields[3]] = int(fields[2])
        elif line.startswith("$enddefinitions"):
            break

    for line in vcd:
        kind = line[:1]
        if kind in ("0", "1", "x", "z", "X", "Z"):
            code, value = line[1:].strip(), kind
            changed = 1
        elif kind in ("b", "B"):
            value, code = line[1:].split()
            changed = None
        else:
            continue
        old = values.get(code)
        values[code] = value
        if old is None or code not in lane_of:
            continue
        if changed is None:
            width = width_of[code]
            changed = sum(a != b for a, b in zip(old.rjust(width, "0"), value.rjust(width, "0")))
        elif old == value:
            changed = 0
        toggles[lane_of[code]] += changed

if not toggles.get(0):
    sys.exit("lane_activity: no toggles of g_lane[0] in %s" % sys.argv[1])
print("copy,toggles,ratio")
for copy in sorted(toggles):
    print("%d,%d,%.4f" % (copy, toggles[copy], toggles[copy] / toggles[0]))
