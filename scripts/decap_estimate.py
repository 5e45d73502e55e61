#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# decap_estimate.py : decap cell capacitance and leakage from kit netlists
# ----------------------------------------------------------------------------
import argparse
import csv
import gzip
import math
import re
import subprocess
import sys
import time
from pathlib import Path

CELLS     = ["DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"]
FLAVOURS  = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS   = ["TT", "SS", "FF"]
ROW_UM    = 0.27
FREQUENCY = 1e9
COLUMNS   = ["cell", "flavour", "corner", "supply_v", "temp_c", "width_um", "area_um2", "cap_fF",
             "cap_fF_per_um2", "esr_ohm", "leakage_nA", "leakage_nW"]


def fail(message):
    sys.exit(f"decap_estimate: {message}")


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
def read_cell(cdl, name):
    """Pins and transistors (name, drain, gate, source, bulk, model, length, fins) of one subcircuit."""
    match = re.search(rf"^\.SUBCKT {name} (.*?)\n(.*?)^\.ENDS", cdl.read_text(), re.M | re.S | re.I)
    if not match:
        fail(f"{name} is not in {cdl}")
    devices = []
    for line in match.group(2).splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("*"):
            continue
        values = dict(field.lower().split("=") for field in fields[6:])
        if not fields[0].upper().startswith("M") or "nfin" not in values or "l" not in values:
            fail(f"{name} in {cdl}: cannot read '{line.strip()}'")
        devices.append(fields[:6] + [values["l"], values["nfin"]])
    return match.group(1).split(), devices


def cell_width(lef, name):
    match = re.search(rf"^MACRO {name}\s*$.*?^\s*SIZE (\S+) BY (\S+)", lef.read_text(), re.M | re.S)
    if not match:
        fail(f"{name} is not in {lef}")
    if abs(float(match.group(2)) - ROW_UM) > 1e-6:
        fail(f"{name} in {lef} is {match.group(2)} um high, not one row")
    return float(match.group(1))


def corner_conditions(platform, flavour, corner):
    """Supply and temperature that the kit's Liberty of this corner was characterized at."""
    found = sorted(Path(platform, "lib", "NLDM").glob(f"asap7sc7p5t_INVBUF_{FLAVOURS[flavour]}_{corner}_nldm_*.lib*"))
    if not found:
        fail(f"no INVBUF Liberty for {flavour} {corner} in {platform}/lib/NLDM")
    opener = gzip.open if found[0].suffix == ".gz" else open
    with opener(found[0], "rt") as file:
        header = "".join(line for _, line in zip(range(200), file))
    volts = re.search(r"nom_voltage\s*:\s*([\d.]+)", header)
    celsius = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", header)
    if not volts or not celsius:
        fail(f"no nom_voltage or nom_temperature in the header of {found[0]}")
    return float(volts.group(1)), float(celsius.group(1))


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def write_deck(path, name, pins, devices, model_file, volts, celsius):
    # The model's source and drain resistances are 1 mOhm, so a node near the supply resolves the
    # supply current only in steps of about 0.1 pA, which is several percent of a small cell's
    # leakage. VDD is therefore the ground node, VSS is driven negative, and the current is read
    # in a 0 V source on the VDD side, where it agrees with the devices' summed gate currents.
    levels = {"VDD": 0.0, "VSS": -volts}
    intended = {}
    lines = [f"* {name} between VDD and VSS at {volts:g} V, {celsius:g} C",
             f".include {model_file}",
             f".temp {celsius:g}",
             f".subckt {name} {' '.join(pins)}"]
    for device, drain, gate, source, bulk, model, length, fins in devices:
        # W is left out because the OSDI model has no such instance parameter, and the N prefix
        # is what makes ngspice hand the instance to an OSDI model.
        lines.append(f"N{device} {drain} {gate} {source} {bulk} {model} l={length} nfin={fins}")
        if drain not in pins and (model[0].lower(), source) in (("p", "VDD"), ("n", "VSS")):
            intended[drain] = levels[source]
    lines += [".ends",
              f"X1 {' '.join(pin.lower() for pin in pins)} {name}",
              "Vmeter 0 vdd dc 0",
              f"Vsupply 0 vss dc {volts:g} ac 1"]

    # Nodesets start the cross-coupled pair in its intended state, which is checked afterwards.
    lines.append(".nodeset " + " ".join(f"v(x1.{node})={level:g}" for node, level in intended.items()))
    lines += [".control", "op"]
    lines += [f'echo "node {node}" $&v(x1.{node})' for node in intended]
    lines += ['echo "leakage" $&i(vmeter)',
              f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}",
              "let current_real = real(i(vmeter))",
              "let current_imag = imag(i(vmeter))",
              'echo "admittance" $&current_real $&current_imag',
              ".endc",
              ".end"]
    Path(path).write_text("\n".join(lines) + "\n")
    return intended


def simulate(deck, intended, volts):
    run = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, capture_output=True, text=True, timeout=120)
    log = run.stdout + run.stderr
    deck.with_suffix(".log").write_text(log)
    errors = [line for line in log.splitlines() if re.search(r"\berror\b|could not|can't find|not found", line, re.I)]
    if run.returncode != 0 or errors:
        fail(f"ngspice failed on {deck} (exit {run.returncode}): {' | '.join(errors[:3]) or 'see the .log beside it'}")

    values = {}
    for key, numbers in re.findall(r"^(node \S+|leakage|admittance) (.*)$", log, re.M):
        try:
            values[key] = [float(number) for number in numbers.split()]
        except ValueError:
            fail(f"unreadable '{key} {numbers}' in {deck.with_suffix('.log')}")
    for node, level in intended.items():
        if f"node {node}" not in values:
            fail(f"no operating point for {node} in {deck.with_suffix('.log')}")
        if abs(values[f"node {node}"][0] - level) > 0.05 * volts:
            fail(f"{deck}: {node} settled at {values[f'node {node}'][0]:.3f} V, not {level} V")
    if "leakage" not in values or len(values.get("admittance", [])) != 2:
        fail(f"no leakage or admittance in {deck.with_suffix('.log')}")

    leakage = values["leakage"][0]
    conductance, susceptance = values["admittance"]
    farads = susceptance / (2 * math.pi * FREQUENCY)
    if farads <= 0 or leakage <= 0:
        fail(f"{deck}: capacitance {farads:.3e} F or leakage {leakage:.3e} A is not positive")
    esr = conductance / (conductance ** 2 + susceptance ** 2)
    return farads, esr, leakage


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="folder of the kit's asap7sc7p5t_28_{L,R,SL}.cdl")
parser.add_argument("--models", required=True, help="kit model folder holding osdi/ and ngspice/")
parser.add_argument("--platform", required=True, help="flow platform folder holding lef/ and lib/NLDM/")
parser.add_argument("--csv", required=True)
parser.add_argument("--work", default="build/decap_table")
parser.add_argument("--cells", nargs="+", default=CELLS)
parser.add_argument("--corners", nargs="+", default=CORNERS)
arguments = parser.parse_args()

start = time.time()
work = Path(arguments.work)
recorded_arguments = [argument for index, argument in enumerate(sys.argv[1:])
                      if argument != "--work" and sys.argv[index] != "--work"]
work.mkdir(parents=True, exist_ok=True)
osdi = Path(arguments.models, "osdi", "bsimcmg.osdi")
if not osdi.is_file():
    fail(f"no {osdi}")
(work / ".spiceinit").write_text(f"osdi {osdi.resolve()}\n")

rows = []
for flavour in FLAVOURS:
    cdl = Path(arguments.netlist, f"asap7sc7p5t_28_{flavour}.cdl")
    lef = Path(arguments.platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    for path in (cdl, lef):
        if not path.is_file():
            fail(f"no {path}")
    for corner in arguments.corners:
        model_file = Path(arguments.models, "ngspice", f"7nm_{corner}.pm").resolve()
        if not model_file.is_file():
            fail(f"no {model_file}")
        models = set(re.findall(r"^\.model (\S+)", model_file.read_text(), re.M))
        volts, celsius = corner_conditions(arguments.platform, flavour, corner)

        for cell in arguments.cells:
            name = f"{cell}_ASAP7_75t_{flavour}"
            pins, devices = read_cell(cdl, name)
            if sorted(pins) != ["VDD", "VSS"]:
                fail(f"{name} has pins {pins}, not VDD and VSS")
            missing = {device[5] for device in devices} - models
            if missing:
                fail(f"{name} uses {sorted(missing)}, which {model_file} lacks")
            width = cell_width(lef, name)

            deck = work / f"{name}_{corner}.sp"
            intended = write_deck(deck, name, pins, devices, model_file, volts, celsius)
            farads, esr, leakage = simulate(deck, intended, volts)
            area = width * ROW_UM
            rows.append([cell, flavour, corner, f"{volts:g}", f"{celsius:g}", f"{width:.3f}", f"{area:.5f}",
                         f"{farads * 1e15:.4f}", f"{farads * 1e15 / area:.3f}", f"{esr:.0f}",
                         f"{leakage * 1e9:.4g}", f"{leakage * volts * 1e9:.4g}"])

with open(arguments.csv, "w", newline="") as file:
    file.write(f"# Generated by scripts/decap_estimate.py {' '.join(recorded_arguments)}\n"
               "# Each cell of the kit's CDL netlists is simulated in ngspice with the kit's BSIM-CMG models at the"
               " supply and temperature of its corner's Liberty. The capacitance is taken from the supply's AC current"
               f" at {FREQUENCY / 1e9:g} GHz and the leakage from the DC operating point. Area is the LEF width by one"
               f" {ROW_UM} um row.\n")
    writer = csv.writer(file, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(rows)

widths = [9, 7, 6, 8, 6, 8, 8, 7, 14, 7, 10, 10]
print("  ".join(f"{column:>{width}}" for column, width in zip(COLUMNS, widths)))
for row in rows:
    print("  ".join(f"{value:>{width}}" for value, width in zip(row, widths)))
print(f"{len(rows)} runs in {time.time() - start:.1f} s, written to {arguments.csv}")
