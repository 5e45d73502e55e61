# ----------------------------------------------------------------------------
# eco_cone.py : changed logic cones between two gate netlists
# ----------------------------------------------------------------------------
import argparse
import glob
import gzip
import os
import random
import re
import sys
import time
from collections import Counter
from itertools import accumulate

WORDS = 64
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1

# A net that is one (or zero) in fewer than RARE patterns can pass for a constant
# under random stimulus (an OR of parity groups, for one). Such a net, and a net fed
# by one, is matched only by an exhaustive run over at most LIMIT nets below it.
RARE = 16
LIMIT = 20
NAME = r"[A-Za-z_]\w*"
CONSTANTS = ("'0", "'1")


class Failure(Exception):
    pass


def rare(value):
    return min(value.bit_count(), WIDTH - value.bit_count()) < RARE


def canonical(value):
    return min(value, MASK ^ value)


def whole_matches(pattern, text):
    return [match for match in re.finditer(pattern, text) if match.start() == 0 or not re.match(r"\w", text[match.start() - 1])]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Function:
    def __init__(self, text):
        python, self.items, previous = [], [], ""
        for token in re.findall(r"\w+|\S", text):
            if not re.fullmatch(NAME + r"|[01]|[!*&+|^()]", token):
                raise Failure(f"cannot read function '{text}'")
            if re.match(r"[\w(!]", token) and re.match(r"[\w)]", previous):
                python.append("&")
                self.items.append(" & ")
            symbol = {"!": "~", "*": "&", "+": "|", "1": "(-1)"}.get(token, token)
            python.append(f"v[{token!r}]" if re.fullmatch(NAME, token) else symbol)
            self.items.append((token,) if re.fullmatch(NAME, token) else token if token in "!()01" else f" {symbol} ")
            previous = token
        self.pins = sorted({item[0] for item in self.items if isinstance(item, tuple)})
        self.size = sum(isinstance(item, tuple) for item in self.items)
        self.evaluate = eval("lambda v, M: (" + "".join(python) + ") & M")

    def show(self, names):
        text = "".join(item if isinstance(item, str) else f"({names[item[0]]})" if " " in names[item[0]] else names[item[0]] for item in self.items)
        while True:
            simpler = re.sub(r"!!(?=[^\s()!])", "", re.sub(r"(?<![\w\]$])\((!?[^\s()]+)\)", r"\1", text))
            depths = list(accumulate((char == "(") - (char == ")") for char in simpler))
            if simpler.startswith("(") and 0 not in depths[:-1]:
                simpler = simpler[1:-1]
            if simpler == text:
                return text
            text = simpler


class Cell:
    def __init__(self, name, body):
        self.name, self.directions, self.functions = name, {}, {}
        flop = whole_matches(r"ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", body)
        blackbox = "clock_gating_integrated_cell" in body or whole_matches(r"memory\s*\(", body)
        self.kind = "blackbox" if blackbox else "register" if flop else "gate"
        if flop:
            self.state = flop[0].groups()
            self.next_state = Function(re.compile(r'next_state\s*:\s*"([^"]*)"').search(body, flop[0].end()).group(1))
        heads = sorted(whole_matches(r"pin\s*\(\s*\"?(\w+)", body) + whole_matches(r"bus\s*\(\s*\"?(\w+)", body), key=lambda head: head.start())
        for head, following in zip(heads, heads[1:] + [None]):
            section = body[head.end():following.start() if following else len(body)]
            direction = re.search(r"direction\s*:\s*(input|output)\b", section)
            function = whole_matches(r'function\s*:\s*"([^"]*)"', section)
            if direction:
                self.directions[head.group(1)] = direction.group(1)
            if direction and direction.group(1) == "output" and self.kind != "blackbox":
                if not function:
                    raise Failure(f"Liberty gives no function for {name} pin {head.group(1)}")
                self.functions[head.group(1)] = Function(function[0].group(1))


BUFFER = Cell("assign", 'pin (A) { direction : input; } pin (Y) { direction : output; function : "A"; }')


def read_liberty(directory, wanted):
    cells = {}
    corner = sorted(glob.glob(os.path.join(directory, "*_SS_*")))
    others = sorted(set(glob.glob(os.path.join(directory, "*.lib*"))) - set(corner))
    for path in corner + others:
        missing = wanted - cells.keys()
        if not missing or (path in others and not any(os.path.basename(path).startswith(name) for name in missing)):
            continue
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
            text = handle.read()
        heads = whole_matches(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        for head, following in zip(heads, heads[1:] + [None]):
            if head.group(1) in missing:
                cells[head.group(1)] = Cell(head.group(1), text[head.end():following.start() if following else len(text)])
    if wanted - cells.keys():
        raise Failure("no Liberty cell for " + ", ".join(sorted(wanted - cells.keys())))
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S)
        module = re.search(r"\bmodule\s+\S+?\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)
        if not module:
            raise Failure(f"{path}: no module")
        self.path, self.ranges, self.ports, self.instances = path, {}, {}, []
        for statement in filter(None, (part.strip() for part in module.group(1).split(";"))):
            declaration = re.fullmatch(r"(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            instance = re.fullmatch(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
            if declaration:
                for name in (name.strip().lstrip("\\") for name in declaration.group(4).split(",")):
                    if declaration.group(2):
                        self.ranges[name] = (int(declaration.group(2)), int(declaration.group(3)))
                    self.ports.update({bit: declaration.group(1) for bit in self.bits(name) if declaration.group(1) != "wire"})
            elif assign and len(self.bits(assign.group(1))) == len(self.bits(assign.group(2))):
                pairs = zip(self.bits(assign.group(1)), self.bits(assign.group(2)))
                self.instances += [("assign", f"assign {target}", {"A": [source], "Y": [target]}) for target, source in pairs]
            elif instance and not re.sub(r"\.\w+\s*\([^()]*\)|[\s,]", "", instance.group(3)):
                pins = {pin: self.bits(value) if value.strip() else [] for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3))}
                self.instances.append((instance.group(1), instance.group(2).lstrip("\\"), pins))
            else:
                raise Failure(f"{path}: cannot read '{statement[:80]}'")

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{") and expression.endswith("}") and "{" not in expression[1:]:
            return [bit for part in expression[1:-1].split(",") for bit in self.bits(part)]
        constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", expression)
        if constant:
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            return [f"'{(value >> bit) & 1}" for bit in reversed(range(int(constant.group(1))))]
        name = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
        if not name:
            raise Failure(f"{self.path}: cannot read net '{expression}'")
        net = name.group(1).lstrip("\\")
        if not name.group(2) and net not in self.ranges:
            return [net]
        high, low = (int(name.group(2)), int(name.group(3) or name.group(2))) if name.group(2) else self.ranges[net]
        step = 1 if high >= low else -1
        return [f"{net}[{bit}]" for bit in range(high, low - step, -step)]


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------
def leaf(key):
    return random.Random(f"eco_cone {key}").getrandbits(WIDTH)


class Design:
    def __init__(self, netlist, cells):
        self.path, self.ports, self.drivers, self.registers, self.fanout = netlist.path, netlist.ports, {}, {}, Counter()
        self.checks = {f"output {port}": port for port, direction in self.ports.items() if direction == "output"}
        self.leaves = {f"input {port}" for port, direction in self.ports.items() if direction == "input"}
        for cell_name, instance, pins in netlist.instances:
            cell = cells[cell_name] if cell_name != "assign" else BUFFER
            label = re.sub(r"\$_[A-Z0-9_]*$", "", instance) if cell.kind == "register" else instance
            if cell.kind == "register":
                if label in self.registers:
                    raise Failure(f"{self.path}: two registers named {label}")
                self.registers[label] = instance
                self.leaves.add(label)
            for pin, nets in pins.items():
                if pin not in cell.directions:
                    raise Failure(f"{self.path}: {cell.name} has no pin {pin} ({instance})")
                for offset, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - offset}]"
                    self.fanout[net] += cell.directions[pin] == "input"
                    if cell.directions[pin] == "input" and cell.kind != "gate":
                        self.checks[f"{label}/{bit}"] = net
                    elif cell.directions[pin] == "output":
                        if net in self.drivers:
                            raise Failure(f"{self.path}: net {net} has two drivers")
                        self.drivers[net] = (cell, instance, label, pin, bit, pins)
                        if cell.kind == "blackbox":
                            self.leaves.add(f"{label}/{bit}")

    def inputs(self, net):
        cell, instance, label, pin, bit, pins = self.drivers[net]
        if any(len(pins.get(name, [])) != 1 for name in cell.functions[pin].pins):
            raise Failure(f"{self.path}: {instance} has an unconnected input")
        return [(name, pins[name][0]) for name in cell.functions[pin].pins]

    def is_gate(self, net):
        return net in self.drivers and self.drivers[net][0].kind == "gate"

    # A net fed by a rare net can differ from its base twin in a few patterns only
    def mixed(self, net):
        return rare(self.values[net]) or self.is_gate(net) and any(rare(self.values[source]) for name, source in self.inputs(net))

    def simulate(self, one_sided):
        self.values, self.foreign, self.one_sided, self.visiting = {}, {}, one_sided, set()
        for net in list(self.drivers) + list(self.checks.values()):
            self.value(net)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        cell, instance, label, pin, bit, pins = self.drivers.get(net, (None,) * 6)
        if net in CONSTANTS:
            result, foreign = MASK * (net == "'1"), set()
        elif cell is None:
            if self.ports.get(net) != "input":
                raise Failure(f"{self.path}: net {net} has no driver")
            result, foreign = leaf(f"input {net}"), {f"input {net}"}
        elif cell.kind == "blackbox":
            result, foreign = leaf(f"{label}/{bit}"), {f"{label}/{bit}"}
        elif cell.kind == "register":
            state = cell.next_state.evaluate({name: leaf(label) for name in cell.next_state.pins}, MASK)
            result, foreign = cell.functions[pin].evaluate({cell.state[0]: state, cell.state[1]: MASK ^ state}, MASK), {label}
        else:
            if net in self.visiting:
                raise Failure(f"{self.path}: combinational loop through {net}")
            self.visiting.add(net)
            sources = self.inputs(net)
            result = cell.functions[pin].evaluate({name: self.value(source) for name, source in sources}, MASK)
            foreign = set().union(*(self.foreign[source] for name, source in sources))
        self.values[net], self.foreign[net] = result, frozenset(foreign & self.one_sided)
        return result


# ----------------------------------------------------------------------------
# Cut points in the base
# ----------------------------------------------------------------------------
class Matcher:
    def __init__(self, new, base):
        self.new, self.base, self.found, self.targets, self.by_value = new, base, {}, set(), {}
        for net, value in base.values.items():
            if not base.foreign[net]:
                self.by_value.setdefault(value, []).append(net)

    def find(self, net):
        if net not in self.found:
            value, self.found[net] = self.new.values[net], None
            candidates = [("", other) for other in self.by_value.get(value, [])] + [("!", other) for other in self.by_value.get(MASK ^ value, [])]
            if not self.new.foreign[net]:
                self.found[net] = next((match for match in candidates if not self.new.mixed(net) or self.prove(net, match[1], match[0] == "!")), None)
            if self.found[net] and rare(value):
                self.targets.add(self.found[net][1])
        return self.found[net]

    # A well-mixed net is known by its values, a rare one only by a proven base twin
    def key(self, design, net):
        value = design.values[net]
        if not rare(value):
            return canonical(value), value != canonical(value)
        match = self.find(net) if design is self.new and design.is_gate(net) else ("", net) if net in self.targets else None
        return (match[1], match[0] == "!") if match else None

    def frontier(self, design, root, inner):
        front, stack, seen = {}, [root], set()
        while stack:
            net = stack.pop()
            if net in seen or net in CONSTANTS:
                continue
            seen.add(net)
            key = None if net in inner and design.is_gate(net) else self.key(design, net)
            if key is None and design.is_gate(net):
                inner.add(net)
                stack += [source for name, source in design.inputs(net)]
            elif key is None:
                return None
            else:
                front[net] = key
        return front if len(inner) < 50 * LIMIT else None

    # Both nets are opened down to the nearest known nets, and further wherever one
    # side has a net that the other lacks, then run over every pattern of those nets.
    # Nets of a front can depend on each other, so a mismatch opens the whole front.
    def prove(self, net, other, inverted):
        sides = [(self.new, net, {net}), (self.base, other, {other})]
        for _ in range(2 * LIMIT):
            fronts = [self.frontier(*side) for side in sides]
            if None in fronts:
                return False
            keys = [{key for key, flip in front.values()} for front in fronts]
            extra = [[item for item, (key, flip) in fronts[index].items() if key not in keys[1 - index]] for index in (0, 1)]
            if not extra[0] + extra[1]:
                if len(keys[0]) > LIMIT:
                    return False
                mask = (1 << (1 << len(keys[0]))) - 1
                patterns = {key: mask // ((1 << (2 << index)) - 1) * (((1 << (1 << index)) - 1) << (1 << index)) for index, key in enumerate(sorted(keys[0], key=str))}
                results = [self.region(design, root, front, patterns, mask, {}) for (design, root, inner), front in zip(sides, fronts)]
                if results[0] == results[1] ^ (mask if inverted else 0):
                    return True
                extra = [list(front) for front in fronts]
            opened = [[item for item in items if side[0].is_gate(item)] for side, items in zip(sides, extra)]
            if not opened[0] + opened[1]:
                opened = [[item for item, (key, flip) in fronts[index].items() if extra[1 - index] and sides[index][0].is_gate(item) and not isinstance(key, str)] for index in (0, 1)]
            if len(keys[0]) > 2 * LIMIT or not opened[0] + opened[1]:
                return False
            for side, items in zip(sides, opened):
                side[2].update(items)
        return False

    def region(self, design, net, front, patterns, mask, memo):
        if net not in memo:
            if net in CONSTANTS:
                memo[net] = mask * (net == "'1")
            elif net in front:
                memo[net] = patterns[front[net][0]] ^ (mask if front[net][1] else 0)
            else:
                cell, pin = design.drivers[net][0], design.drivers[net][3]
                memo[net] = cell.functions[pin].evaluate({name: self.region(design, source, front, patterns, mask, memo) for name, source in design.inputs(net)}, mask)
        return memo[net]

    @staticmethod
    def describe(design, net, depth):
        cell, instance, label, pin, bit, pins = design.drivers.get(net, (None,) * 6)
        if cell is not None and cell.kind == "register":
            stored = cell.next_state.show({name: label for name in cell.next_state.pins})
            return cell.functions[pin].show({cell.state[0]: stored, cell.state[1]: f"!({stored})"})
        if cell is None or cell.kind == "blackbox" or depth == 0:
            return f"{label}/{bit}" if cell is not None and cell.kind == "blackbox" else net
        return cell.functions[pin].show({name: Matcher.describe(design, source, depth - 1) for name, source in design.inputs(net)})

    def cone(self, root):
        cells, definitions, cuts = [], {}, {}

        def text(net):
            match = self.find(net) if net not in CONSTANTS else ("", net)
            if match and match[1] in CONSTANTS:
                return str(int(match[1] == "'1") ^ (match[0] == "!"))
            if match:
                cell, instance, label, pin, bit, pins = self.base.drivers.get(match[1], (None,) * 6)
                meaning = next((text for text in (self.describe(self.base, match[1], depth) for depth in (2, 1)) if len(text) < 48), "")
                cuts[match[1]] = (meaning, f"{instance}/{bit} {cell.name}" if cell else "input port")
                return match[0] + match[1]
            cell, instance, label, pin, bit, pins = self.new.drivers[net]
            if cell.kind != "gate" or net in definitions:
                return self.describe(self.new, net, 0)
            cells.append((instance, cell.name))
            names = {name: text(source) for name, source in self.new.inputs(net)}
            function = cell.functions[pin]
            arguments = ", ".join(f"{name}={names[name]}" for name in function.pins)
            body = function.show(names) if function.size <= 6 else f"{cell.name.split('_')[0]}({arguments})"
            if self.new.fanout[net] > 1 and net != root:
                definitions[net] = body
                return net
            return body

        return text(root), definitions, cuts, cells


# ----------------------------------------------------------------------------
# Comparison and report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    for option in ("--base", "--new", "--liberty-dir", "--report"):
        parser.add_argument(option, required=True)
    arguments = parser.parse_args()
    start = time.time()
    sys.setrecursionlimit(20000)

    try:
        base_netlist, new_netlist = Netlist(arguments.base), Netlist(arguments.new)
        wanted = {cell for cell, instance, pins in base_netlist.instances + new_netlist.instances if cell != "assign"}
        cells = read_liberty(arguments.liberty_dir, wanted)
        base, new = Design(base_netlist, cells), Design(new_netlist, cells)
        one_sided = base.leaves ^ new.leaves
        unmatched = sorted(key for key in one_sided if key not in base.registers and key not in new.registers)
        if unmatched:
            raise Failure("leaf on one side only: " + ", ".join(unmatched[:10]))
        base.simulate(one_sided)
        new.simulate(one_sided)
    except Failure as error:
        print(f"eco_cone: {error}", file=sys.stderr)
        return 1

    # Changed check points
    matcher, changed, undecided = Matcher(new, base), [], []
    for key in sorted(new.checks, key=natural):
        mine, theirs = new.checks[key], base.checks.get(key)
        if theirs is None or new.values[mine] != base.values[theirs] or new.foreign[mine] or base.foreign[theirs]:
            changed.append(key)
        elif new.mixed(mine) and not matcher.prove(mine, theirs, False):
            undecided.append(key)
    added = sorted(new.registers.keys() - base.registers.keys(), key=natural)
    removed = sorted(base.registers.keys() - new.registers.keys(), key=natural)
    owners = {key: key.rsplit("/", 1)[0] for key in changed if not key.startswith("output ")}
    groups = [("registers only in new", added), ("registers only in base", removed),
              ("registers changed", sorted(set(owners.values()) & base.registers.keys() & new.registers.keys(), key=natural)),
              ("outputs changed", [key.split(" ", 1)[1] for key in changed if key not in owners]),
              ("macro and clock gate pins changed", [key for key, owner in owners.items() if owner not in new.registers]),
              ("pins only in base", sorted((key for key in base.checks.keys() - new.checks.keys() if key.rsplit("/", 1)[0] not in removed), key=natural)),
              ("undecided (rare, not proven)", undecided)]

    # Cones cut at base nets
    sections, shared = [], Counter()
    for key in changed:
        expression, definitions, cuts, cells = matcher.cone(new.checks[key])
        lines = [f"{key}  ({'new register' if owners.get(key) in added else 'changed'})", f"    = {expression}"]
        lines += [f"    where {net} = {body}" for net, body in definitions.items()]
        lines += [f"    cut    {net:<12} {meaning:<48} base {driver}" for net, (meaning, driver) in sorted(cuts.items())]
        lines += [f"    cell   {instance:<12} {'':<48} new  {cell_name}" for instance, cell_name in cells]
        shared.update(instance for instance, cell_name in cells)
        sections.append("\n".join(lines) + "\n")

    # Report
    report = [f"eco_cone report, {WORDS} x 64-bit random words over {len(base.leaves & new.leaves)} shared leaves",
              f"base  {arguments.base}  ({len(base_netlist.instances)} cells, {len(base.registers)} registers)",
              f"new   {arguments.new}  ({len(new_netlist.instances)} cells, {len(new.registers)} registers)", "", "Counts"]
    report += [f"  {title:<36}{len(items):6d}" for title, items in groups] + [f"  {'new cells in all cones':<36}{len(shared):6d}", ""]
    for title, items in groups:
        report += [title[0].upper() + title[1:]] + [f"  {' '.join(items[index:index + 6])}" for index in range(0, len(items), 6)] + ["  none"] * (not items)
    report += ["", "New cells in more than one cone"]
    report += [f"  {instance:<20} {count:4d} cones" for instance, count in shared.most_common() if count > 1] or ["  none"]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report + ["", "Cones over base nets", ""] + sections))
    counts = ", ".join(f"{len(items)} {title}" for title, items in groups[:5])
    print(f"eco_cone: {counts}, {len(undecided)} undecided, {len(shared)} new cells ({time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
