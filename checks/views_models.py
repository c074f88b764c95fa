import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description="hand-off timing models against flat timing of the final layout")
parser.add_argument("--views", required=True, help="folder of the hand-off views")
parser.add_argument("--work", required=True, help="folder with the flat figures, flat_MODE_CORNER.txt")
parser.add_argument("--design", default="canakkale_pns")
parser.add_argument("--modes", nargs="+", default=["syn", "ref"])
parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"])
parser.add_argument("--fault", help="model fault from tests/cases, a perl substitution")
parser.add_argument("--models", help="folder of the model pairs, NAME_MODE_CORNER_max.lib and _min.lib (default: --views)")
parser.add_argument("--single", action="store_true",
                    help="read one model NAME_MODE_CORNER.lib as both sides, as release 1.0 gave them")
parser.add_argument("--chip", default="chip", help="prefix of the chip session's figures in --work")
arguments = parser.parse_args()

RELATIVE = 0.05
ABSOLUTE = 0.020
failures = []


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def tolerance(flat):
    return max(RELATIVE * abs(flat), ABSOLUTE)


# liberty reading

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            fail(f"unreadable liberty text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        comment, string, punctuation, word = match.groups()
        if comment:
            continue
        if string is not None:
            found.append(("word", string[1:-1]))
        elif punctuation:
            found.append(("punct", punctuation))
        elif word is not None:
            found.append(("word", word))
    return found


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    items = tokens(Path(path).read_text())
    index = 0

    def take():
        nonlocal index
        item = items[index]
        index += 1
        return item

    def statement_list(group):
        while index < len(items):
            kind, value = items[index]
            if kind == "punct" and value == "}":
                take()
                return
            name = take()[1]
            separator = take()[1]
            if separator == ":":
                words = []
                while items[index] != ("punct", ";"):
                    words.append(take()[1])
                take()
                group.attributes[name] = " ".join(words)
            elif separator == "(":
                values = []
                while items[index] != ("punct", ")"):
                    item = take()
                    if item[0] == "word":
                        values.append(item[1])
                take()
                following = take()[1]
                if following == "{":
                    child = Group(name, values)
                    group.groups.append(child)
                    statement_list(child)
                elif following == ";":
                    group.attributes[name] = values
                else:
                    fail(f"{path}: unexpected {following!r} after {name}(...)")
            else:
                fail(f"{path}: unexpected {separator!r} after {name}")

    root = Group("root", [])
    statement_list(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text) if isinstance(text, list) else text) if value]


# A clock-to-output table is indexed by the whole load on the block's output, in which the model's own pin
# capacitance stands for the block's output wire, so the arc is read at that load.
def table_at(table, load):
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        if len(values) != 1:
            fail(f"a scalar table with {len(values)} values")
        return values[0]
    axis = numbers(table.attributes["index_1"])
    if load is None:
        fail("a load-indexed table on a pin without a capacitance")
    if len(axis) != len(values) or len(axis) < 2:
        fail("a one-dimensional table whose index and values differ in length")
    # linear between the first two points, and beyond them below the first index as the timer does
    slope = (values[1] - values[0]) / (axis[1] - axis[0])
    if load > axis[1]:
        fail(f"a pin load of {load} pF beyond the table's second index")
    return values[0] + slope * (load - axis[0])


def model_arcs(path):
    library = parse_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.names[0]] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                pins[pin.names[0]] = pin
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", name)
            sense = timing.attributes.get("timing_sense", "")
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint"):
                    check = kind.split("_")[0]
                    edge = "rise" if kind.endswith("rising") else "fall"
                    key = (check, name, table.kind.split("_")[0], related, edge)
                elif table.kind in ("cell_rise", "cell_fall") and kind in ("rising_edge", "falling_edge"):
                    key = ("output", name, table.kind.split("_")[1], related, "rise" if kind == "rising_edge" else "fall")
                elif table.kind == "cell_rise" and kind in ("max_clock_tree_path", "min_clock_tree_path"):
                    if sense != "positive_unate":
                        continue
                    key = ("insertion", name, kind.split("_")[0])
                elif table.kind == "cell_rise" and kind == "combinational":
                    key = ("through", related, name)
                else:
                    continue
                load = pin.attributes.get("capacitance")
                arcs[key] = table_at(table, None if load is None else float(load))
    return pins, arcs


def flat_figures(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    figures = {"max": {}, "min": {}}
    untimed = []
    launch = defaultdict(set)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("setup", "hold") and len(words) == 7:
            check, port, transition, clock, edge, value, endpoint = words
            for side in SIDES:
                figures[side][(check, port, transition, clock, edge)] = (float(value), endpoint)
        elif words[0] == "output" and len(words) == 7:
            _, port, transition, clock, edge, side, value = words
            figures[side][("output", port, transition, clock, edge)] = (float(value), "")
        elif words[0] == "insertion" and len(words) == 4:
            _, clock, side, value = words
            for model_side in SIDES:
                figures[model_side][("insertion", clock, side)] = (float(value), "")
        elif words[0] == "through" and len(words) == 6:
            _, port, transition, side, output, value = words
            key = ("through", port, output)
            pick = max if side == "max" else min
            figures[side][key] = (pick(float(value), figures[side].get(key, (float(value), ""))[0]), "")
        elif words[0] == "untimed" and len(words) == 2:
            untimed.append(words[1])
        elif words[0] == "launch" and len(words) == 3:
            launch[words[1]].add(words[2])
        else:
            fail(f"{path}:{number}: unparsed line {line!r}")
    if not figures["max"] or not figures["min"]:
        fail(f"{path} holds no figures")
    return figures, untimed, launch


def chip_figures(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5 or words[0] not in ("chip", "derated", "twice"):
            fail(f"{path}:{number}: unparsed line {line!r}")
        if words[4] == "none":
            fail(f"{path}:{number}: the chip session found no path at u_block/{words[1]}")
        figures[tuple(words[:4])] = float(words[4])
    return figures


# False paths of the constraints, as (check, sources, sinks) with clock and port names; no sinks means any.
def false_paths(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    commands = re.sub(r"\\\n\s*", " ", Path(path).read_text()).splitlines()
    found = []
    for command in commands:
        if not command.startswith("set_false_path"):
            continue
        check = "hold" if "-hold" in command else "setup" if "-setup" in command else "both"
        parts = re.match(r"set_false_path(?: -setup| -hold)?(?: -from (.*?))?(?: -through .*?)?(?: -to (.*))?$", command)
        if not parts or "-through" in command:
            fail(f"{path}: unparsed false path {command!r}")
        names = [set(re.findall(r"get_(?:clocks|ports) \{([^}]*)\}", part or "")) for part in parts.groups()]
        found.append((check, names[0], names[1]))
    return found


def exempt(key, exceptions, launch):
    check, port, _, clock, _ = key
    sources = launch.get(port, set()) | {port}
    return any(kind in (check, "both") and sources & starts and (not ends or clock in ends)
               for kind, starts, ends in exceptions)


def faulty_copy(path, fault):
    copy = Path(arguments.work) / ("faulty_" + Path(path).name)
    with open(copy, "w") as output:
        result = subprocess.run(["perl", "-0p", str(Path(fault).resolve()), str(path)], stdout=output)
    if result.returncode != 0:
        fail(f"{fault} failed on {path}")
    return copy


def group_of(key):
    port = key[1]
    return re.sub(r"\[\d+\]$", "", port)


# Which way a difference misleads the chip: a late arc below the layout, or an early arc above it, is optimistic.
def optimistic(kind, side, difference):
    if kind in ("setup", "through") or (kind == "output" and side == "max"):
        return difference < 0
    if kind == "hold":
        return difference < 0
    if kind == "output":
        return difference > 0
    return False


def model_path(mode, corner, side):
    folder = Path(arguments.models or arguments.views)
    if arguments.single:
        return folder / f"{arguments.design}_{mode}_{corner}.lib"
    return folder / f"{arguments.design}_{mode}_{corner}_{side}.lib"


SIDES = ("max", "min")
changed_by_fault = False
summary = []
for mode in arguments.modes:
    for corner in arguments.corners:
        label = f"{mode} {corner}"
        figures, untimed, launch = flat_figures(Path(arguments.work) / f"flat_{mode}_{corner}.txt")
        exceptions = false_paths(Path(arguments.views) / f"{arguments.design}_{mode}.sdc")
        worst = {}
        for side in SIDES:
            library = model_path(mode, corner, side)
            if not library.is_file():
                fail(f"{library} not found")
            if arguments.fault:
                copy = faulty_copy(library, arguments.fault)
                changed_by_fault |= copy.read_bytes() != library.read_bytes()
                library = copy
            pins, arcs = model_arcs(library)
            flat = figures[side]

            for key, (value, endpoint) in flat.items():
                kind = key[0]
                group = key[1] if kind == "insertion" else group_of(key)
                if key not in arcs:
                    failures.append(f"{label} {side}: the model has no {kind} arc for {' '.join(key[1:])}"
                                    f" (flat {value:.3f} ns)")
                    continue
                difference = arcs[key] - value
                excess = abs(difference) - tolerance(value)
                if excess > 0:
                    where = f" ({endpoint})" if endpoint else ""
                    way = "optimistic" if optimistic(kind, side, difference) else "pessimistic"
                    failures.append((excess, f"{label} {side}: {kind} {' '.join(key[1:])} model {arcs[key]:.3f} ns,"
                                             f" flat {value:.3f} ns{where}, {way} by {1000 * abs(difference):.1f} ps"))
                entry = (kind, side, group)
                if entry not in worst or abs(difference) > abs(worst[entry][0]):
                    worst[entry] = (difference, value, key[1])
            exempted = []
            for key, value in arcs.items():
                if key in flat:
                    continue
                if key[0] in ("setup", "hold") and exempt(key, exceptions, launch):
                    exempted.append(key)
                else:
                    failures.append(f"{label} {side}: the model has a {key[0]} arc for {' '.join(key[1:])}"
                                    f" ({value:.3f} ns) that flat timing does not have")

            timed_ports = {key[1] for key in arcs} | {key[2] for key in arcs if key[0] == "through"}
            for port in untimed:
                if port in timed_ports:
                    failures.append(f"{label} {side}: {port} has model arcs but no flat timing")
            silent = sorted(set(pins) - timed_ports - set(untimed))
            for port in silent:
                failures.append(f"{label} {side}: {port} has neither model arcs nor a flat figure")

        # the chip session: the late model sets the max arrival at the block's outputs, the early model the min
        chip = chip_figures(Path(arguments.work) / f"{arguments.chip}_{mode}_{corner}.txt")
        chip_worst = {}
        for (kind, port, transition, side), value in chip.items():
            candidates = [entry[0] for key, entry in figures[side].items()
                          if key[0] == "output" and key[1] == port and key[2] == transition and key[4] == "rise"]
            if not candidates:
                failures.append(f"{label}: no flat {side} figure for {port} {transition} beside the chip's")
                continue
            reference = max(candidates) if side == "max" else min(candidates)
            if kind == "chip":
                difference = value - reference
                excess = abs(difference) - tolerance(reference)
                if excess > 0:
                    way = "optimistic" if optimistic("output", side, difference) else "pessimistic"
                    failures.append((excess, f"{label} chip: {side} arrival at u_block/{port} {transition}"
                                             f" {value:.3f} ns, flat {reference:.3f} ns, {way} by"
                                             f" {1000 * abs(difference):.1f} ps"))
                if side not in chip_worst or abs(difference) > abs(chip_worst[side][0]):
                    chip_worst[side] = (difference, port)
            elif kind == "derated":
                plain = chip[("chip", port, transition, side)]
                if abs(value - plain) > 0.0005:
                    failures.append(f"{label} chip: the chip's derate moved u_block/{port} {transition} {side}"
                                    f" from {plain:.4f} to {value:.4f} ns with the block taken out")

        print(f"== {label}: flat figures against the max and min models")
        print(f"{'kind':10} {'side':4} {'group':18} {'worst ps':>9} {'flat ns':>8} {'at':20}")
        for (kind, side, group), (difference, value, port) in sorted(worst.items()):
            print(f"{kind:10} {side:4} {group:18} {1000 * difference:9.1f} {value:8.3f} {port:20}")
        print(f"ports without timing in this mode: {' '.join(untimed) if untimed else 'none'}")
        if exempted:
            kinds = "/".join(sorted({key[0] for key in exempted}))
            pairs = " ".join(sorted({f"{key[1]}>{key[3]}" for key in exempted}))
            print(f"model {kinds} arcs whose check the constraints false-path: {len(exempted)} ({pairs})")
        for side, (difference, port) in sorted(chip_worst.items()):
            print(f"chip session, {side} arrival at the block's outputs: worst {1000 * difference:+.1f} ps at {port}")
        twice = [chip[("twice", port, transition, "max")] / chip[("chip", port, transition, "max")]
                 for (kind, port, transition, side) in chip if kind == "chip" and side == "max"]
        if twice:
            print(f"chip session, late arrival with the chip's derate over the block too: x{max(twice):.3f}")
        for side in SIDES:
            entries = [(difference, kind, port, value) for (kind, model_side, group), (difference, value, port)
                       in worst.items() if model_side == side]
            if entries:
                difference, kind, port, value = max(entries, key=lambda entry: abs(entry[0]))
                summary.append(f"{label} {side}: worst {1000 * difference:+.1f} ps ({kind} {port}, flat {value:.3f} ns)")

print("== summary")
for line in summary:
    print(line)
if arguments.fault and not changed_by_fault:
    fail(f"{arguments.fault} changes no model")
if failures:
    ranked = sorted(failures, key=lambda entry: -entry[0] if isinstance(entry, tuple) else -1e9)
    for entry in ranked[:60]:
        print(f"FAIL: {entry[1] if isinstance(entry, tuple) else entry}")
    if len(ranked) > 60:
        print(f"FAIL: and {len(ranked) - 60} more")
    fail(f"{len(failures)} model figures differ from flat timing by more than {100 * RELATIVE:.0f}% or "
         f"{1000 * ABSOLUTE:.0f} ps, or lack a counterpart")
print(f"PASS: every arc of both models, and the chip session's arrivals, within {100 * RELATIVE:.0f}% or "
      f"{1000 * ABSOLUTE:.0f} ps of flat timing")
