# ----------------------------------------------------------------------------
# check_liberty_flat.py : top timing view against the flat top
# ----------------------------------------------------------------------------
import argparse
import math
import sys

# The view is written from the extracted top with the lane's timing view as a cell, and
# the flat run reads the lane's netlist and parasitics instead. A port path can differ
# only through the lane's clock pin load or a path through a lane. 5 ps is a sixth of
# the setup uncertainty and half a percent of the clk period.
TOLERANCE_PS = 5.0

parser = argparse.ArgumentParser()
parser.add_argument("--view", required=True, help="port figures of the view placed as a cell")
parser.add_argument("--flat", required=True, help="port figures of the flat top")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# Setup and hold slack at each input, latest and earliest arrival at each output, all
# against the port's clock with no external delay and no uncertainty
FIGURES = {"input": ("setup rise", "setup fall", "hold rise", "hold fall"),
           "output": ("late rise", "late fall", "early rise", "early fall")}


def read_figures(path):
    figures = {}
    with open(path) as file:
        for line in file:
            name, clock, direction, *values = line.split()
            for figure, value in zip(FIGURES[direction], values):
                figures[(name, figure)] = math.inf if value.lstrip("-") == "INF" else float(value)
    if not figures:
        sys.exit("check_liberty_flat: no port figures in %s" % path)
    return figures


view = read_figures(arguments.view)
flat = read_figures(arguments.flat)

failures = []
summary = {}
for key in sorted(set(view) | set(flat)):
    name, figure = key
    kind = figure.split()[0]
    count, missed, worst = summary.get(kind, (0, 0, (0.0, "")))
    count += 1
    view_value = view.get(key)
    flat_value = flat.get(key)
    if view_value is None or flat_value is None:
        failures.append("%-22s %-10s only in the %s run" % (name, figure, "view" if flat_value is None else "flat"))
        missed += 1
    elif math.isinf(view_value) or math.isinf(flat_value):
        if view_value != flat_value:
            failures.append("%-22s %-10s view %10.1f ps, flat %10.1f ps, timed in one run only"
                            % (name, figure, view_value, flat_value))
            missed += 1
    else:
        difference = view_value - flat_value
        if abs(difference) > TOLERANCE_PS:
            failures.append("%-22s %-10s view %10.1f ps, flat %10.1f ps, off by %+.1f ps"
                            % (name, figure, view_value, flat_value, difference))
            missed += 1
        if abs(difference) > abs(worst[0]):
            worst = (difference, "%s %s" % (name, figure))
    summary[kind] = (count, missed, worst)

titles = {"setup": "setup slack", "hold": "hold slack", "late": "late arrival", "early": "early arrival"}
with open(arguments.report, "w") as report:
    report.write("view %s\nflat %s\n" % (arguments.view, arguments.flat))
    report.write("allowed %.1f ps on every figure\n" % TOLERANCE_PS)
    for kind in ("setup", "hold", "late", "early"):
        if kind not in summary:
            report.write("FAIL  %-13s no figure\n" % titles[kind])
            failures.append("no %s figure" % titles[kind])
            continue
        count, missed, (difference, where) = summary[kind]
        report.write("%s  %-13s %4d figures, %4d off, worst %+7.1f ps%s\n"
                     % ("FAIL" if missed else "PASS", titles[kind], count, missed, difference,
                        " at " + where if where else ""))
    for text in failures[:30]:
        report.write("FAIL  %s\n" % text)
    if len(failures) > 30:
        report.write("FAIL  and %d more\n" % (len(failures) - 30))
with open(arguments.report) as report:
    print(report.read(), end="")
sys.exit(1 if failures else 0)
