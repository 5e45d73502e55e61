# ----------------------------------------------------------------------------
# check_signoff_netlist.py : hand-off netlist and GDS against the sign-off files
# ----------------------------------------------------------------------------
import argparse
import collections
import hashlib
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="sign-off configuration of the level")
parser.add_argument("--netlist", required=True, help="hand-off netlist")
parser.add_argument("--gds", help="hand-off GDS")
parser.add_argument("--build", default="build", help="folder that stands for build/ in the configuration's paths")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

passed = []
failures = []
notes = []


def resolve(path):
    parts = path.split("/", 1)
    return os.path.join(arguments.build, parts[1]) if parts[0] == "build" and len(parts) == 2 else path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


with open(arguments.config, "rb") as file:
    files = tomllib.load(file).get("files", {})

# ----------------------------------------------------------------------------
# Netlist of the named layout
# ----------------------------------------------------------------------------
# The configuration names the routed layout (def or odb) and the synthesis netlist. The
# layout stage writes its netlist beside the layout in the same session, and that
# netlist is the one handed off.
layout_path = files.get("def") or files.get("odb")
if layout_path is None:
    sys.exit("check_signoff_netlist: [files] of %s names no def or odb" % arguments.config)
named_netlist = resolve(os.path.splitext(layout_path)[0] + ".v")
if not os.path.isfile(named_netlist):
    sys.exit("check_signoff_netlist: no netlist %s beside the layout %s" % (named_netlist, layout_path))

handed, named = sha256(arguments.netlist), sha256(named_netlist)
if handed == named:
    passed.append("netlist   %s equals %s, sha256 %s" % (arguments.netlist, named_netlist, handed[:16]))
else:
    failures.append("netlist   %s (sha256 %s) differs from %s (sha256 %s)"
                    % (arguments.netlist, handed[:16], named_netlist, named[:16]))
if "synth" in files:
    notes.append("synthesis netlist %s is the pre-layout one and not handed off" % files["synth"])

# The netlist places the same cells as the layout's DEF.
def_path = resolve(os.path.splitext(layout_path)[0] + ".def")
netlist_cells = collections.Counter()
keywords = {"wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1", "tri"}
with open(arguments.netlist) as file:
    for line in file:
        found = re.match(r" ([A-Za-z_]\w*) ", line)
        if found and found.group(1) not in keywords:
            netlist_cells[found.group(1)] += 1
if not os.path.isfile(def_path):
    failures.append("cells     no DEF %s to count the layout's cells" % def_path)
else:
    def_cells = collections.Counter()
    with open(def_path) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                def_cells[line.split()[2]] += 1
    if netlist_cells == def_cells:
        passed.append("cells     %d instances of %d masters, as in %s" % (sum(def_cells.values()), len(def_cells), def_path))
    else:
        changed = sorted(name for name in set(netlist_cells) | set(def_cells) if netlist_cells[name] != def_cells[name])
        failures.append("cells     netlist %d, DEF %d instances; masters that differ: %s"
                        % (sum(netlist_cells.values()), sum(def_cells.values()), ", ".join(changed[:8])))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
if arguments.gds:
    if "gds" not in files:
        failures.append("gds       %s names no GDS" % arguments.config)
    else:
        named_gds = resolve(files["gds"])
        if not os.path.isfile(named_gds):
            failures.append("gds       no %s" % named_gds)
        elif sha256(arguments.gds) == sha256(named_gds):
            passed.append("gds       %s equals %s" % (arguments.gds, named_gds))
        else:
            failures.append("gds       %s differs from %s" % (arguments.gds, named_gds))

with open(arguments.report, "w") as report:
    report.write("hand-off files of %s\n" % arguments.config)
    for text in failures:
        report.write("FAIL  %s\n" % text)
    for text in passed:
        report.write("PASS  %s\n" % text)
    for text in notes:
        report.write("NOTE  %s\n" % text)
with open(arguments.report) as report:
    print(report.read(), end="")
sys.exit(1 if failures else 0)
