# ----------------------------------------------------------------------------
# check_database.py : hand-off database against the signed-off layout
# ----------------------------------------------------------------------------
import argparse
import hashlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="the level's sign-off configuration")
parser.add_argument("--design", required=True, help="the level's top module")
parser.add_argument("--database", required=True, help="hand-off database")
parser.add_argument("--def", dest="def_file", required=True, help="hand-off DEF")
parser.add_argument("--built", required=True, help="the level's final database in its build folder")
parser.add_argument("--summary", required=True, help="what the read-back session reported")
parser.add_argument("--roundtrip", required=True, help="DEF written from the read-back database")
parser.add_argument("--block-lef", action="append", default=[], help="abstract of a block that the design places")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

results = []


def verdict(passed, name, text):
    results.append("%s  %-18s %s" % ("PASS" if passed else "FAIL", name, text))


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Checksums against the files of the level's sign-off
# ----------------------------------------------------------------------------
with open(arguments.config, "rb") as file:
    signed_def = tomllib.load(file).get("files", {}).get("def")
if not signed_def:
    sys.exit("check_database: %s names no [files] def" % arguments.config)

handoff_def_sum = checksum(arguments.def_file)
signed_def_sum = checksum(signed_def)
verdict(handoff_def_sum == signed_def_sum, "def checksum",
        "%s %s, sign-off's %s %s" % (arguments.def_file, handoff_def_sum[:16], signed_def, signed_def_sum[:16]))

database_sum = checksum(arguments.database)
built_sum = checksum(arguments.built)
verdict(database_sum == built_sum, "database checksum",
        "%s %s, final database %s %s" % (arguments.database, database_sum[:16], arguments.built, built_sum[:16]))

# The database must give back, byte for byte, the DEF that sign-off read.
with open(arguments.roundtrip, "rb") as file:
    roundtrip = file.read()
with open(signed_def, "rb") as file:
    signed = file.read()
if roundtrip == signed:
    verdict(True, "database as DEF", "the read-back database writes the signed-off DEF exactly")
else:
    first = next((number for number, (a, b) in enumerate(zip(roundtrip.split(b"\n"), signed.split(b"\n")), 1) if a != b),
                 min(roundtrip.count(b"\n"), signed.count(b"\n")) + 1)
    verdict(False, "database as DEF", "the read-back database's DEF differs from %s from line %d" % (signed_def, first))

# ----------------------------------------------------------------------------
# What the read-back session saw
# ----------------------------------------------------------------------------
summary = {"library": [], "placed": [], "master": {}, "master_pins": {}}
with open(arguments.summary) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key in ("design", "instances"):
            summary[key] = words[1]
        elif key == "tech":
            summary["tech"] = (words[1], int(words[3]))
        elif key == "library":
            summary["library"].append((words[1], int(words[3]), int(words[5])))
        elif key == "placed":
            summary["placed"].append(words[1:])
        elif key == "master":
            summary["master"][words[1]] = (int(words[3]), int(words[4]), int(words[6]), int(words[8]))
        elif key == "master_pins":
            summary["master_pins"][words[1]] = set(words[2:])
        elif key != "die":
            sys.exit("check_database: unread line in %s: %s" % (arguments.summary, line.rstrip()))
for key in ("design", "tech", "instances"):
    if key not in summary:
        sys.exit("check_database: %s gives no %s" % (arguments.summary, key))

verdict(summary["design"] == arguments.design, "design name",
        "%s (expected %s)" % (summary["design"], arguments.design))

match = re.search(rb"^COMPONENTS (\d+) ;", signed, re.MULTILINE)
if not match:
    sys.exit("check_database: no COMPONENTS section in %s" % signed_def)
components = int(match.group(1))
verdict(int(summary["instances"]) == components, "instances",
        "%s in the database, %d components in the signed-off DEF" % (summary["instances"], components))

# ----------------------------------------------------------------------------
# Blocks that the design places, against their abstracts
# ----------------------------------------------------------------------------
dbu = summary["tech"][1]
abstracts = {}
for path in arguments.block_lef:
    with open(path) as file:
        text = file.read()
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
        size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", macro.group(2), re.MULTILINE)
        if not size:
            sys.exit("check_database: no SIZE for %s in %s" % (macro.group(1), path))
        pins = set(re.findall(r"^\s*PIN (\S+)", macro.group(2), re.MULTILINE))
        abstracts[macro.group(1)] = (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu), pins, path)
    if not abstracts:
        sys.exit("check_database: no MACRO in %s" % path)

for name, (width, height, abstract_pins, path) in sorted(abstracts.items()):
    copies = [placed for placed in summary["placed"] if placed[1] == name]
    if name not in summary["master"] or not copies:
        verdict(False, "block " + name, "not placed in the database")
        continue
    master_width, master_height, pin_count, obstructions = summary["master"][name]
    master_pins = summary["master_pins"].get(name, set())
    same = (master_width, master_height) == (width, height) and master_pins == abstract_pins
    verdict(same, "block " + name,
            "%d copies, master %.3f x %.3f um with %d pins and %d obstructions, abstract %s %.3f x %.3f um with %d pins%s"
            % (len(copies), master_width / dbu, master_height / dbu, pin_count, obstructions, path, width / dbu,
               height / dbu, len(abstract_pins),
               "" if master_pins == abstract_pins else ", pins differ: %s" % " ".join(sorted(master_pins ^ abstract_pins)[:8])))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
with open(arguments.report, "w") as report:
    report.write("database %s\n" % arguments.database)
    report.write("design %s, %s instances, technology %s at %d units a micron\n"
                 % (summary["design"], summary["instances"], summary["tech"][0], dbu))
    report.write("libraries that the database holds (instances using each):\n")
    for name, masters, used in summary["library"]:
        report.write("  %-32s %4d masters %8d instances\n" % (name, masters, used))
    for placed in summary["placed"]:
        report.write("  placed %s\n" % " ".join(placed))
    for line in results:
        report.write(line + "\n")
with open(arguments.report) as report:
    print(report.read(), end="")
sys.exit(1 if any(line.startswith("FAIL") for line in results) else 0)
