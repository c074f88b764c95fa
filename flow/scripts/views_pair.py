import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="late and early timing models from write_timing_model's model")
parser.add_argument("--model", required=True, help="write_timing_model's model, late clock to output, no derates")
parser.add_argument("--derated", required=True, help="port figures of the same session with the block's derates")
parser.add_argument("--bare", required=True, help="output and insertion figures of the session without derates")
parser.add_argument("--late", required=True, help="late model to write")
parser.add_argument("--early", required=True, help="early model to write")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("setup", "hold") and len(words) == 7:
            figures[tuple(words[:5])] = float(words[5])
        elif words[0] == "output" and len(words) == 7:
            figures[tuple(words[:6])] = float(words[6])
        elif words[0] == "insertion" and len(words) == 4:
            figures[tuple(words[:3])] = float(words[3])
        elif words[0] in ("through", "untimed", "launch"):
            continue
        else:
            fail(f"{path}:{number}: unparsed line {line!r}")
    if not figures:
        fail(f"{path} holds no figures")
    return figures


derated = read_figures(arguments.derated)
bare = read_figures(arguments.bare)


def figure(table, key):
    if key not in table:
        fail(f"no figure for {' '.join(key)}")
    return table[key]


def numbers(text):
    return [float(value) for value in text.split(",")]


def listed(values):
    return ",".join(f"{value:.5f}" for value in values)


# Each arc's values are replaced where the table is read. Checks take the derated figure. Clock to output keeps the
# model's load slope, scaled by the derate, and moves to the derated arrival of its side at the load that the
# model gives as the pin's own capacitance, where write_timing_model anchors it.
def replace(state, values):
    kind = state.get("timing_type", "combinational")
    table = state["table"]
    pin = state["pin"]
    related = state.get("related_pin")
    if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling") and table.endswith("_constraint"):
        check, edge = kind.split("_")
        key = (check, pin, table.split("_")[0], related, "rise" if edge == "rising" else "fall")
        if key not in derated:
            kept.append(" ".join(key))
            return values, values
        return [derated[key]], [derated[key]]
    if kind in ("rising_edge", "falling_edge") and table in ("cell_rise", "cell_fall"):
        edge = "rise" if kind == "rising_edge" else "fall"
        key = ("output", pin, table.split("_")[1], related, edge)
        late = figure(derated, key + ("max",))
        early = figure(derated, key + ("min",))
        late_scale = late / figure(bare, key + ("max",))
        early_scale = early / figure(bare, key + ("min",))
        anchor = figure(bare, key + ("max",))
        return ([late + late_scale * (value - anchor) for value in values],
                [early + early_scale * (value - anchor) for value in values])
    if kind in ("max_clock_tree_path", "min_clock_tree_path"):
        side = kind.split("_")[0]
        key = ("insertion", pin, side)
        scale = figure(derated, key) / figure(bare, key)
        if state.get("timing_sense") == "positive_unate" and table == "cell_rise":
            return [figure(derated, key)], [figure(derated, key)]
        return [scale * value for value in values], [scale * value for value in values]
    if table.endswith("_transition"):
        return values, values
    fail(f"pin {pin}: no rule for a {table} table of a {kind} arc")


state = {}
kept = []
late_lines = []
early_lines = []
depth = 0
for line in Path(arguments.model).read_text().splitlines():
    stripped = line.strip()
    late_line = early_line = line
    opening = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', stripped)
    attribute = re.match(r'(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]*)"?\s*;$', stripped)
    values = re.match(r'values\s*\(\s*"([^"]*)"\s*\)\s*;$', stripped)
    if opening:
        group, name = opening.groups()
        depth += 1
        if group == "pin":
            state = {"pin": name}
        elif group == "timing":
            state = {"pin": state["pin"]}
        elif group == "library":
            late_line = line.replace(name, name + "_max")
            early_line = line.replace(name, name + "_min")
        elif "pin" in state and group in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                          "rise_constraint", "fall_constraint"):
            state["table"] = group
    elif attribute:
        state[attribute.group(1)] = attribute.group(2)
        if attribute.group(1) == "timing_type" and attribute.group(2) == "combinational":
            fail(f"pin {state['pin']}: a path through the block, which the early model can't give")
    elif values and "table" in state:
        late, early = replace(state, numbers(values.group(1)))
        prefix = line[:line.index("values")]
        late_line = f'{prefix}values("{listed(late)}");'
        early_line = f'{prefix}values("{listed(early)}");'
        del state["table"]
    elif stripped == "}":
        depth -= 1
    elif stripped.startswith("comment") and depth == 1:
        late_line = line.replace('""', '"late arcs (setup, clock to output), paired with the _min model"')
        early_line = line.replace('""', '"early arcs (hold, clock to output), paired with the _max model"')
    late_lines.append(late_line)
    early_lines.append(early_line)

if depth != 0:
    fail(f"{arguments.model}: unbalanced groups")
Path(arguments.late).write_text("\n".join(late_lines) + "\n")
Path(arguments.early).write_text("\n".join(early_lines) + "\n")
print(f"models written: {arguments.late} {arguments.early}")
print(f"check arcs without a derated figure, kept as the model gives them: {len(kept)}"
      f"{' (' + ', '.join(kept) + ')' if kept else ''}")
