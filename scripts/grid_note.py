#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grid_note.py : lane copy power and summed drop table
# ----------------------------------------------------------------------------
import argparse
import bisect
import csv
import json
import math
import re
import sys
from pathlib import Path

SUPPLY_VOLTS = 0.70
# Bump array of the power grid settings: pitch, first centre and pad (um)
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
BUMP_PAD = 20.0


def lane_power(args):
    report = json.loads(Path(args.lane_signoff, "report.json").read_text())
    lane_mw = float(report["figures"]["power_mw"])
    sram_mw = 0.0
    for row in csv.DictReader(open(Path(args.lane_signoff, "power", "instances.tsv")), delimiter="\t"):
        if row["cell"].startswith("fakeram"):
            sram_mw += 1e3 * float(row["total_w"])
    # The SRAMs draw their clock-edge energy at one read a cycle in every copy. The rest of
    # the lane's power scales with the copy's toggles against the measured copy's (copy 0).
    ratio = {int(row["copy"]): float(row["ratio"]) for row in csv.DictReader(open(args.activity))}
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["copy", "lane_mw", "sram_mw", "toggle_ratio"])
    for copy in sorted(ratio):
        writer.writerow([copy, f"{sram_mw + (lane_mw - sram_mw) * ratio[copy]:.3f}", f"{sram_mw:.3f}", f"{ratio[copy]:.4f}"])


def lane_drop(folder):
    drops = {}
    for net in ("VDD", "VSS"):
        text = Path(folder, "ir", f"{net}.log").read_text()
        power = float(re.search(r"Total power\s*:\s*(\S+) W", text).group(1))
        volts = float(re.search(r"Worstcase IR drop:\s*(\S+) V", text).group(1))
        drops[net] = (1e3 * power, 1e3 * volts)
    return drops


def table(args):
    power = {int(row["copy"]): float(row["lane_mw"]) for row in csv.DictReader(open(args.lane_power))}
    top = {(row["copy"], row["net"]): float(row["drop_mv"]) for row in csv.DictReader(open(args.top_drop))}
    lane = lane_drop(args.lane_signoff)

    rows = []
    for copy in sorted(power):
        for net in ("VDD", "VSS"):
            run_mw, run_mv = lane[net]
            # Static drop is linear in current, so the lane's run scales to the copy's power.
            lane_mv = run_mv * power[copy] / run_mw
            top_mv = top[(str(copy), net)]
            total = 100 * (top_mv + lane_mv) / (1e3 * SUPPLY_VOLTS)
            rows.append([copy, net, f"{power[copy]:.2f}", f"{top_mv:.3f}", f"{lane_mv:.3f}",
                         f"{total:.3f}", f"{1.25 * total:.3f}"])

    header = ["copy", "net", "lane_mw", "top_mv", "lane_mv", "sum_pct", "sum_pct_125"]
    with open(args.csv, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)

    widths = [6, 4, 9, 9, 9, 9, 12]
    lines = ["  ".join(f"{name:>{width}}" for name, width in zip(header, widths))]
    lines += ["  ".join(f"{value:>{width}}" for value, width in zip(row, widths)) for row in rows]
    for net in ("VDD", "VSS"):
        worst = max(float(row[5]) for row in rows if row[1] == net)
        top_worst = top[("top", net)]
        lines.append(f"{net}: worst sum {worst:.3f}% at 1.0x, {1.25 * worst:.3f}% at 1.25x; "
                     f"top worst anywhere {top_worst:.3f} mV")
    Path(args.text).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def die_width(path):
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                return (values[2] - values[0]) / units
    sys.exit(f"grid_note: no DIEAREA in {path}")


def regions(args):
    """Worst drop of the top's own cells west of the first bump column, between the columns
    and east of the last one, and the worst lane M6 pin anywhere."""
    width = die_width(args.defs)
    # The last column is the last whose whole pad lies on the die.
    last = BUMP_OFFSET + BUMP_PITCH * math.floor((width - BUMP_OFFSET - BUMP_PAD / 2) / BUMP_PITCH)
    bounds = {"west_strip": (0.0, BUMP_OFFSET), "rest": (BUMP_OFFSET, last), "east_strip": (last, width)}
    rows = []
    for net, path in (("VDD", args.vdd), ("VSS", args.vss)):
        source_volts = SUPPLY_VOLTS if net == "VDD" else 0.0
        worst = {}
        for row in csv.DictReader(open(path)):
            x = float(row["X location"])
            drop = abs(float(row["Voltage"]) - source_volts)
            if re.search(r"g_lane\\?\[\d+\\?\]\.u_lane$", row["Instance"]):
                region = "lane_pins"
            else:
                region = "west_strip" if x < BUMP_OFFSET else "east_strip" if x > last else "rest"
            if region not in worst or drop > worst[region][0]:
                worst[region] = (drop, row["Instance"], x, float(row["Y location"]))
        for region in ("west_strip", "rest", "east_strip", "lane_pins"):
            drop, instance, x, y = worst[region]
            low, high = bounds.get(region, (0.0, width))
            percent = 100 * drop / SUPPLY_VOLTS
            rows.append([region, net, f"{low:.3f}", f"{high:.3f}", f"{1e3 * drop:.3f}", f"{percent:.3f}",
                         f"{1.25 * percent:.3f}", instance.replace("\\", ""), f"{x:.3f}", f"{y:.3f}"])

    header = ["region", "net", "x_from_um", "x_to_um", "drop_mv", "drop_pct", "drop_pct_125", "instance", "x_um", "y_um"]
    with open(args.csv, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)

    lines = [f"die width {width:.3f} um, bump columns at {BUMP_OFFSET:.0f} to {last:.0f} um",
             f"{'region':<10}  {'net':<4}  {'x (um)':^17}  {'drop_mv':>8}  {'pct':>7}  {'pct_125':>7}  worst at"]
    for region, net, low, high, drop_mv, percent, percent_125, instance, x, y in rows:
        lines.append(f"{region:<10}  {net:<4}  {low:>8}-{high:<8}  {drop_mv:>8}  {percent:>7}  {percent_125:>7}  "
                     f"{instance} ({x}, {y})")
    lines.append("A lane copy's figure is the worst over its M6 pins and is placed at the copy's centre.")
    Path(args.text).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# Preferred direction of each layer: tracks at x positions run north to south.
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}
# Minimum width and spacing of each layer (nm), as the kit's deck gives them
WIDTH_SPACE = {"M1": (18, 18), "M2": (18, 18), "M3": (18, 18), "M4": (24, 24), "M5": (24, 24),
               "M6": (32, 32), "M7": (32, 32), "M8": (40, 40), "M9": (40, 40)}


def tracks(args):
    """Share of each layer's routing tracks, by length, that the supply straps and rails take."""
    text = Path(args.defs).read_text()
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    positions = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        if layer in WIDTH_SPACE and (axis == "X") == (layer in VERTICAL):
            positions.setdefault(layer, set()).update(int(start) + k * int(step) for k in range(int(count)))
    positions = {layer: sorted(values) for layer, values in positions.items()}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    blocked = {layer: {} for layer in positions}
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN|RING) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
        if layer not in positions:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2, width = map(int, (x1, y1, x2, y2, width))
        vertical = layer in VERTICAL
        if (x1 == x2) != vertical:
            continue
        centre, length = (x1, abs(y2 - y1)) if vertical else (y1, abs(x2 - x1))
        wire, space = WIDTH_SPACE[layer]
        # A track is taken where a wire of minimum width on it would be closer than the spacing.
        reach = (width / 2 + space + wire / 2) * units / 1000
        low = bisect.bisect_right(positions[layer], centre - reach)
        high = bisect.bisect_left(positions[layer], centre + reach)
        for track in positions[layer][low:high]:
            blocked[layer][track] = blocked[layer].get(track, 0) + length
    span = {True: die[3] - die[1], False: die[2] - die[0]}
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["layer", "tracks", "share_taken"])
    for layer in sorted(positions, key=lambda name: int(name[1:])):
        length = span[layer in VERTICAL]
        taken = sum(min(value, length) for value in blocked[layer].values()) / (len(positions[layer]) * length)
        writer.writerow([layer, len(positions[layer]), f"{taken:.3f}"])


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("power")
step.add_argument("--lane-signoff", required=True)
step.add_argument("--activity", required=True)
step = steps.add_parser("table")
step.add_argument("--lane-signoff", required=True)
step.add_argument("--lane-power", required=True)
step.add_argument("--top-drop", required=True)
step.add_argument("--csv", required=True)
step.add_argument("--text", required=True)
step = steps.add_parser("tracks")
step.add_argument("defs")
step = steps.add_parser("regions")
step.add_argument("--def", dest="defs", required=True)
step.add_argument("--vdd", required=True)
step.add_argument("--vss", required=True)
step.add_argument("--csv", required=True)
step.add_argument("--text", required=True)
args = parser.parse_args()
{"power": lane_power, "table": table, "tracks": tracks, "regions": regions}[args.step](args)
