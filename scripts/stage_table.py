#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_table.py : stage slack reports joined into one table
# ----------------------------------------------------------------------------
import argparse
import math
import re
import sys
from pathlib import Path

HEADER = ["group", "endpoints", "worst_ps"]
SUMMARY = {"# worst_ps": "worst overall", "# tns_ps": "TNS"}
MIX_RULES = {
    "SLVT share": re.compile(r"^(PASS|FAIL)\s+slvt_share\s+([0-9.]+)% SLVT"),
    "utilization": re.compile(r"^(PASS|FAIL|INFO)\s+utilization\s+([0-9.]+)% "),
}


def labelled(text):
    label, separator, path = text.partition("=")
    if not separator or not label or not path:
        sys.exit(f"stage_table: {text!r} is not LABEL=FILE")
    return label, Path(path)


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        sys.exit(f"stage_table: {path}: {error.strerror}")


def read_slack(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"stage_table: {path}:1: header is not {' '.join(HEADER)}")
    groups = {}
    summary = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if fields[0] in SUMMARY and len(fields) == 2:
                summary[SUMMARY[fields[0]]] = float(fields[1])
                continue
            if len(fields) != 3 or not fields[0] or fields[0].startswith("#") or fields[0] in groups:
                raise ValueError
            int(fields[1])
            slack = float(fields[2])
            if not math.isfinite(slack):
                raise ValueError
        except ValueError:
            sys.exit(f"stage_table: {path}:{number}: cannot parse {line!r}")
        groups[fields[0]] = slack
    if not groups:
        sys.exit(f"stage_table: {path}: no groups")
    if len(summary) != len(SUMMARY):
        sys.exit(f"stage_table: {path}: worst slack or TNS line missing")
    return groups, summary


def read_mix(path):
    figures = {}
    for line in read_text(path).splitlines():
        for name, rule in MIX_RULES.items():
            match = rule.match(line)
            if match:
                state, value = match.groups()
                figures[name] = f"{float(value):.1f}%" + (" FAIL" if state == "FAIL" else "")
    missing = [name for name in MIX_RULES if name not in figures]
    if missing:
        sys.exit(f"stage_table: {path}: no {' or '.join(missing)} line")
    return figures


def grid_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]

    def rule(character):
        return "+" + "+".join(character * (width + 2) for width in widths) + "+"

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "| " + " | ".join(cells) + " |"

    text = [rule("-"), line(rows[0]), rule("=")]
    for row in rows[1:]:
        text += [line(row), rule("-")]
    return "\n".join(text) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", metavar="LABEL=FILE", help="stage slack TSV of each column")
parser.add_argument("--mix", action="append", default=[], metavar="LABEL=FILE", help="cell mix report of a column")
parser.add_argument("--output", help="rst file, else standard output")
args = parser.parse_args()

columns = [labelled(text) for text in args.reports]
labels = [label for label, _ in columns]
if len(set(labels)) != len(labels):
    sys.exit("stage_table: a label is given twice")
slack = {}
summary = {}
for label, path in columns:
    slack[label], summary[label] = read_slack(path)
mix = {}
for text in args.mix:
    label, path = labelled(text)
    if label not in labels:
        sys.exit(f"stage_table: --mix label {label!r} names no column")
    mix[label] = read_mix(path)

# Groups by the last column's slack, then those missing there by their worst elsewhere
last = labels[-1]
groups = sorted({group for label in labels for group in slack[label]},
                key=lambda group: (group not in slack[last],
                                   slack[last].get(group, min(slack[label].get(group, math.inf) for label in labels)),
                                   group))


def cell(value):
    return "" if value is None else f"{value:.1f}"


rows = [["Group"] + labels]
rows += [[group] + [cell(slack[label].get(group)) for label in labels] for group in groups]
rows += [[name] + [cell(summary[label][name]) for label in labels] for name in SUMMARY.values()]
rows += [[name] + [mix[label][name] if label in mix else "" for label in labels] for name in MIX_RULES]

text = "Worst setup slack (ps) of each register group at placement is given below.\n\n" + grid_table(rows)
if args.output:
    Path(args.output).write_text(text)
else:
    sys.stdout.write(text)
