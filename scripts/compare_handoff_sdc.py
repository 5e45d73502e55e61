# ----------------------------------------------------------------------------
# compare_handoff_sdc.py : hand-off SDC session against the project's
# ----------------------------------------------------------------------------
import argparse
import collections
import math
import re
import sys
from pathlib import Path

# The hand-off SDC names one reference pin for both corners, where the project's
# constraints take the pin nearest the mean at the corner timed, so port paths may move
# by that pin's distance from the mean. Everything else must be equal.
TOLERANCE_PS = 0.5

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="figures of the session with the hand-off SDC")
parser.add_argument("--project", required=True, help="figures of the session with the project's constraints")
parser.add_argument("--case", required=True, help="level, mode and corner, for the report")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

UNCONSTRAINED = re.compile(r"^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def slack(text):
    return math.inf if text.lstrip("-") == "INF" else float(text)


def read_figures(path):
    """Port, endpoint and register slacks, the timer's findings and the session's SDC files."""
    figures = {"ports": {}, "ends": {}, "internal": {}, "checks": collections.defaultdict(list),
               "checked": set(), "complete": False, "sdc": ""}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "session":
                figures["sdc"] = " ".join(words[3:])
            elif words[0] == "port":
                name, direction, *values = words[1:]
                setup = min(slack(values[0]), slack(values[1]))
                hold = min(slack(values[2]), slack(values[3]))
                figures["ports"][name] = (direction, setup, hold)
            elif words[0] == "end":
                side, role, pin, _, _, capture, value = words[1:]
                key = (side, role, pin, capture)
                figures["ends"][key] = min(figures["ends"].get(key, math.inf), slack(value))
            elif words[0] == "internal":
                side, role, capture, value = words[1:5]
                key = (side, role, capture)
                figures["internal"][key] = min(figures["internal"].get(key, math.inf), slack(value))
            elif words[0] == "check":
                figures["checks"][words[1]].append(line.rstrip("\n").split(" ", 2)[2])
            elif words[0] == "check_end":
                figures["checked"].add(words[1])
            elif words[0] == "end_of_figures":
                figures["complete"] = True
    return figures


def read_constraints(path):
    """The SDC that the session wrote back, each reference pin masked, and the pins by clock."""
    lines = collections.Counter()
    references = collections.defaultdict(set)
    with open(path) as file:
        for line in file:
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("current_design"):
                continue
            found = REFERENCE.search(line)
            if found:
                clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
                references[clock.group(1) if clock else "?"].add(found.group(1))
                line = REFERENCE.sub("-reference_pin REFERENCE", line)
            lines[line] += 1
    return lines, references


class Report:
    def __init__(self):
        self.lines = []
        self.details = []
        self.failed = False

    def verdict(self, ok, item, text, details=()):
        self.lines.append("%s  %-16s %s" % ("PASS" if ok else "FAIL", item, text))
        if not ok:
            self.failed = True
            self.details.extend("      %s: %s" % (item, detail) for detail in list(details)[:20])


def compare(pairs, item, report, where):
    """Each key's slack in both runs, equal within the tolerance; infinite only in both.
    Misses are listed worst first, a slack timed in one run only ahead of any other."""
    missed = []
    worst = (0.0, "")
    for key in sorted(set(pairs[0]) | set(pairs[1])):
        handoff, project = pairs[0].get(key), pairs[1].get(key)
        label = where(key)
        if handoff is None or project is None:
            missed.append((math.inf, "%s only in the %s run" % (label, "hand-off" if project is None else "project's")))
        elif math.isinf(handoff) or math.isinf(project):
            if handoff != project:
                missed.append((math.inf, "%s hand-off %.3f ps, project %.3f ps, timed in one run only"
                               % (label, handoff, project)))
        else:
            difference = handoff - project
            if abs(difference) > TOLERANCE_PS:
                missed.append((abs(difference), "%s hand-off %.3f ps, project %.3f ps, off by %+.3f ps"
                               % (label, handoff, project, difference)))
            if abs(difference) > abs(worst[0]):
                worst = (difference, label)
    missed = [text for _, text in sorted(missed, key=lambda miss: -miss[0])]
    count = len(set(pairs[0]) | set(pairs[1]))
    if count == 0:
        report.verdict(False, item, "no figure", ["no figure in either run"])
        return 0.0
    timed = sum(1 for key in pairs[1] if not math.isinf(pairs[1][key]))
    text = "%5d figures, %5d timed, %4d off, worst %+.3f ps%s" % (
        count, timed, len(missed), worst[0], " at " + worst[1] if worst[1] else "")
    if missed:
        text += "; first %s" % missed[0]
    report.verdict(not missed, item, text, missed)
    return worst[0]


def unconstrained(lines, report, run):
    """Endpoints that the timer lists as unconstrained; a line it cannot read fails."""
    count = 0
    listed = []
    for line in lines:
        found = UNCONSTRAINED.match(line)
        if found:
            count += int(found.group(1))
        elif line.startswith("  ") and line.strip():
            listed.append(line.strip())
        else:
            report.verdict(False, "unconstrained", "%s run: line not read: %s" % (run, line))
            return None
    if count != len(listed):
        report.verdict(False, "unconstrained", "%s run: %d endpoints counted, %d listed" % (run, count, len(listed)))
        return None
    return listed


report = Report()
runs = [read_figures(arguments.handoff), read_figures(arguments.project)]
names = ("hand-off", "project's")

for run, name, path in zip(runs, names, (arguments.handoff, arguments.project)):
    if not run["complete"]:
        report.verdict(False, "figures", "%s run incomplete: %s" % (name, path))
    for kind in ("unconstrained", "setup"):
        if kind not in run["checked"]:
            report.verdict(False, "figures", "%s run has no %s report: %s" % (name, kind, path))

# Ports
worst = []
for direction in ("input", "output"):
    for index, side in ((1, "setup"), (2, "hold")):
        pairs = [{port: values[index] for port, values in run["ports"].items() if values[0] == direction} for run in runs]
        worst.append(compare(pairs, "%s %s" % (direction, side), report, lambda key: key))

# Every endpoint, and register to register
for side, label in (("max", "setup"), ("min", "hold")):
    pairs = [{key: value for key, value in run["ends"].items() if key[0] == side} for run in runs]
    worst.append(compare(pairs, "endpoint " + label, report, lambda key: "%s %s (%s)" % (key[2], key[1], key[3])))
for side, label in (("max", "setup"), ("min", "hold")):
    pairs = [{key: value for key, value in run["internal"].items() if key[0] == side} for run in runs]
    worst.append(compare(pairs, "internal " + label, report, lambda key: "%s to %s" % (key[1], key[2])))

# Unconstrained endpoints and the timer's other findings. The timer also lists an
# endpoint whose only fanin is an input bounded by set_max_delay alone (a reset pin into
# its synchronizer); such an endpoint has a timed path and is counted apart.
listed = [unconstrained(run["checks"]["unconstrained"], report, name) for run, name in zip(runs, names)]
if listed[0] is not None and listed[1] is not None:
    timed = {key[2] for key, value in runs[0]["ends"].items() if not math.isinf(value)}
    bounded = [pin for pin in listed[0] if pin in timed]
    free = [pin for pin in listed[0] if pin not in timed]
    report.verdict(not free and listed[0] == listed[1], "unconstrained",
                   "%d endpoints in the hand-off run; the timer lists %d more in each run, timed by a path exception"
                   % (len(free), len(bounded)) if listed[0] == listed[1] else
                   "%d endpoints in the hand-off run, the timer lists %d there and %d in the project's run"
                   % (len(free), len(listed[0]), len(listed[1])),
                   free + ["%s listed in one run only" % pin for pin in sorted(set(listed[0]) ^ set(listed[1]))])
    listed[0] = free
findings = [collections.Counter(run["checks"]["setup"]) for run in runs]
report.verdict(findings[0] == findings[1], "timer findings",
               "%d lines in the hand-off run, %d in the project's" % (sum(findings[0].values()), sum(findings[1].values())),
               ["%s only in the %s run" % (line, name) for line, name in
                [(line, "hand-off") for line in findings[0] - findings[1]] + [(line, "project's") for line in findings[1] - findings[0]]])

# Constraints as the timer holds them, the reference pins aside
try:
    written = [read_constraints(Path(path).with_suffix(".sdc")) for path in (arguments.handoff, arguments.project)]
except OSError as error:
    report.verdict(False, "constraints", "written SDC not read: %s" % error)
else:
    lines = [item[0] for item in written]
    exceptions = sum(count for line, count in lines[1].items()
                     if line.split()[0] in ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay"))
    cases = sum(count for line, count in lines[1].items() if line.startswith("set_case_analysis"))
    delays = sum(count for line, count in lines[1].items() if "REFERENCE" in line)
    differing = sum(((lines[0] - lines[1]) + (lines[1] - lines[0])).values())
    report.verdict(lines[0] == lines[1], "constraints",
                   "%d lines, %d differ but for the reference pin: %d exceptions, %d case analyses, %d port delays"
                   % (sum(lines[1].values()), differing, exceptions, cases, delays),
                   ["%s only in the %s run" % (line, name) for line, name in
                    [(line, "hand-off") for line in lines[0] - lines[1]] + [(line, "project's") for line in lines[1] - lines[0]]])
    references = [item[1] for item in written]
    for clock in sorted(set(references[0]) | set(references[1])):
        pins = [sorted(reference.get(clock, ())) for reference in references]
        report.lines.append("      reference pin of %s: hand-off %s, project %s"
                            % (clock, " ".join(pins[0]) or "none", " ".join(pins[1]) or "none"))

largest = max((abs(value) for value in worst), default=0.0)
count = len(listed[0]) if listed[0] is not None else "unread"
verdict = "%s  case %s  worst slack difference %.3f ps, %s unconstrained endpoints" % (
    "FAIL" if report.failed else "PASS", arguments.case, largest, count)
with open(arguments.report, "w") as file:
    file.write("case      %s\nhand-off  %s\nproject   %s\nallowed   %.1f ps on every slack\n\n"
               % (arguments.case, runs[0]["sdc"], runs[1]["sdc"], TOLERANCE_PS))
    file.write("\n".join(report.lines + report.details) + "\n\n" + verdict + "\n")
print(verdict)
if report.failed:
    print("\n".join(line for line in report.lines + report.details if not line.startswith("PASS")))
sys.exit(1 if report.failed else 0)
