import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="hand-off LEF against the GDS (outline, pins, free layers) and against the "
                                             "netlist (antenna figures of the signal pins)")
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--netlist", required=True, help="the hand-off netlist")
parser.add_argument("--cell-lefs", nargs="+", required=True, help="the kit's cell LEF and the SRAM LEFs")
parser.add_argument("--design", default="canakkale_pns")
parser.add_argument("--map", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"),
                    help="the kit's layer map from LEF and DEF to GDS")
parser.add_argument("--fault", help="LEF fault from tests/cases, a perl substitution")
parser.add_argument("--work", help="folder for the faulty copy")
arguments = parser.parse_args()

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
failures = []


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


for path in (arguments.lef, arguments.gds, arguments.map, arguments.netlist, *arguments.cell_lefs):
    if not Path(path).is_file():
        fail(f"{path} not found")

# layer map
drawing, pin_layer, label_layer = {}, {}, {}
outline_layer = None
for number, line in enumerate(Path(arguments.map).read_text().splitlines(), 1):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if len(words) != 4:
        fail(f"{arguments.map}:{number}: unparsed line {line!r}")
    name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
    if name == "NAME" and purposes[0].endswith("/PIN"):
        label_layer[purposes[0].split("/")[0]] = (layer, datatype)
    elif name == "DIEAREA":
        outline_layer = (layer, datatype)
    elif "NET" in purposes:
        drawing[name] = (layer, datatype)
    elif purposes == ["PIN", "LEFPIN"]:
        pin_layer[name] = (layer, datatype)
for metal in METALS:
    if metal not in drawing or metal not in pin_layer or metal not in label_layer:
        fail(f"{arguments.map} lacks the drawing, pin or label layer of {metal}")
if outline_layer is None:
    fail(f"{arguments.map} has no DIEAREA layer")

# LEF
lef_path = Path(arguments.lef)
if arguments.fault:
    copy = Path(arguments.work or ".") / ("faulty_" + lef_path.name)
    with open(copy, "w") as output:
        result = subprocess.run(["perl", "-0p", str(Path(arguments.fault).resolve()), str(lef_path)], stdout=output)
    if result.returncode != 0 or copy.read_bytes() == lef_path.read_bytes():
        fail(f"{arguments.fault} changes nothing in {lef_path}")
    print(f"LEF with the fault of {arguments.fault}")
    lef_path = copy

size = None
origin = (0.0, 0.0)
pins = defaultdict(list)
figures = defaultdict(list)
obstructions = defaultdict(list)
section = None
pin_name = None
layer = None
for number, line in enumerate(lef_path.read_text().splitlines(), 1):
    words = line.replace(";", " ; ").split()
    if not words:
        continue
    keyword = words[0]
    if keyword == "MACRO":
        if words[1] != arguments.design:
            fail(f"{lef_path}:{number}: macro {words[1]}, not {arguments.design}")
        section = "macro"
    elif keyword == "SIZE" and section == "macro":
        size = (float(words[1]), float(words[3]))
    elif keyword == "ORIGIN" and section == "macro":
        origin = (float(words[1]), float(words[2]))
    elif keyword == "PIN":
        section, pin_name, layer = "pin", words[1], None
    elif keyword == "OBS":
        section, layer = "obs", None
    elif keyword == "LAYER" and section in ("pin", "obs"):
        layer = words[1]
    elif keyword == "RECT" and section in ("pin", "obs"):
        if layer is None:
            fail(f"{lef_path}:{number}: a rectangle before any layer")
        box = tuple(float(value) for value in words[1:5])
        (pins[pin_name] if section == "pin" else obstructions[layer]).append((layer, box) if section == "pin" else box)
    elif keyword in ("POLYGON", "VIA"):
        fail(f"{lef_path}:{number}: {keyword} shapes are not read by this check")
    elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and section == "pin":
        if len(words) != 5 or words[2] != "LAYER" or not re.fullmatch(r"\d+(\.\d+)?", words[1]):
            fail(f"{lef_path}:{number}: unparsed line {line!r}")
        figures[pin_name].append((keyword, float(words[1]), words[3], len((words[1] + ".").split(".")[1])))
    elif keyword.startswith("ANTENNA"):
        failures.append(f"{lef_path}:{number}: {keyword} is not checked against the netlist")
    elif keyword == "END" and len(words) > 1 and words[1] == pin_name and section == "pin":
        section = "macro"
if size is None:
    fail(f"{lef_path}: no SIZE of macro {arguments.design}")
if not pins:
    fail(f"{lef_path}: no pins")

# GDS
layout = db.Layout()
layout.read(arguments.gds)
tops = [cell for cell in layout.top_cells() if cell.name == arguments.design]
if len(tops) != 1:
    fail(f"{arguments.gds} has no single top cell {arguments.design}")
top = tops[0]
dbu = layout.dbu


def to_box(box):
    return db.Box(*(round((value + shift) / dbu) for value, shift in zip(box, (origin[0], origin[1]) * 2)))


def layer_index(pair):
    return layout.find_layer(*pair)


def shapes(pair, recursive=True):
    index = layer_index(pair)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)) if recursive else db.Region(top.shapes(index))


# outline
outline = db.Box(round(origin[0] / dbu), round(origin[1] / dbu), round((origin[0] + size[0]) / dbu),
                 round((origin[1] + size[1]) / dbu))
boundary = shapes(outline_layer, recursive=False)
if boundary.count() != 1 or not boundary.is_box() or boundary.bbox() != outline:
    failures.append(f"LEF outline {outline.to_dtype(dbu)} is not the GDS boundary "
                    f"{[polygon.bbox().to_dtype(dbu) for polygon in boundary.each()]}")
if not outline.contains(top.bbox().p1) or not outline.contains(top.bbox().p2):
    failures.append(f"the GDS extends to {top.bbox().to_dtype(dbu)}, beyond the outline")

# labels of the top cell on each pin layer
labels = defaultdict(list)
for metal in METALS:
    index = layer_index(label_layer[metal])
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels[metal].append((shape.text.string, shape.text.trans.disp))

# pins: each rectangle drawn and marked as a pin in the GDS, and the labels inside it naming that pin
pin_shapes = {metal: {polygon.bbox() for polygon in shapes(pin_layer[metal], recursive=False).each()}
              for metal in METALS}
rectangles = 0
for name, ports in sorted(pins.items()):
    labelled = False
    for metal, rectangle in ports:
        rectangles += 1
        if metal not in METALS:
            failures.append(f"pin {name} is on {metal}, which the check does not know")
            continue
        box = to_box(rectangle)
        if box not in pin_shapes[metal]:
            failures.append(f"pin {name}: no {metal} pin shape at {box.to_dtype(dbu)} in the GDS")
            continue
        metal_inside = db.Region(top.begin_shapes_rec_overlapping(layer_index(drawing[metal]), box)) & db.Region(box)
        if metal_inside.area() != box.area():
            failures.append(f"pin {name}: {metal} is not drawn over the whole pin at {box.to_dtype(dbu)}")
        for text, point in labels[metal]:
            if box.contains(point):
                if text == name:
                    labelled = True
                else:
                    failures.append(f"pin {name}: the GDS labels its {metal} shape {text}")
    if not labelled:
        failures.append(f"pin {name}: no label {name} inside its shapes in the GDS")

# every label of the GDS lies on a pin of that name
for metal in METALS:
    for text, point in labels[metal]:
        if not any(layer == metal and to_box(rectangle).contains(point) for layer, rectangle in pins.get(text, [])):
            failures.append(f"GDS label {text} on {metal} at {point.to_dtype(dbu)} lies on no LEF pin {text}")

# A layer that the LEF leaves open to the chip holds no shape outside the block's pins.
free = {}
for metal in METALS:
    allowed = db.Region()
    for rectangle in obstructions.get(metal, []):
        allowed.insert(to_box(rectangle))
    for ports in pins.values():
        for layer, rectangle in ports:
            if layer == metal:
                allowed.insert(to_box(rectangle))
    if (db.Region(outline) - allowed).is_empty():
        continue
    drawn = shapes(drawing[metal])
    outside = drawn - allowed
    free[metal] = drawn.count()
    if not outside.is_empty():
        failures.append(f"{metal}: {outside.count()} GDS shapes outside the LEF's pins and obstructions, the first at "
                        f"{next(outside.each()).bbox().to_dtype(dbu)}")

# TopMetal2 belongs to the chip
topmetal2 = sum(db.Region(top.begin_shapes_rec(index)).count() for index in layout.layer_indexes()
                if layout.get_info(index).layer == drawing["TopMetal2"][0])
if topmetal2:
    failures.append(f"the GDS has {topmetal2} TopMetal2 shapes")
lef_topmetal2 = sum(1 for ports in pins.values() for layer, _ in ports if layer == "TopMetal2") \
    + len(obstructions.get("TopMetal2", []))
if lef_topmetal2:
    failures.append(f"the LEF has {lef_topmetal2} TopMetal2 rectangles")

# antenna figures of the cell and SRAM pins
# A pin given on several layers is taken at its largest figure, the one seen from its top layer, as OpenROAD's
# antenna checker takes it.
cell_pins = defaultdict(set)
cell_area = {}
for path in arguments.cell_lefs:
    macro = cell_pin = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, cell_pin = words[1], None
        elif words[0] == "PIN" and macro:
            cell_pin = words[1]
            cell_pins[macro].add(cell_pin)
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and cell_pin:
            key = (words[0], macro, cell_pin)
            cell_area[key] = max(cell_area.get(key, 0.0), float(words[1]))
        elif words[0] == "END" and len(words) > 1 and words[1] in (macro, cell_pin):
            macro, cell_pin = (None, None) if words[1] == macro else (macro, None)
if not cell_area:
    fail(f"no antenna figures in {' '.join(arguments.cell_lefs)}")

# netlist: one flat module of cell instances with named connections
netlist_text = Path(arguments.netlist).read_text()
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
tokens = [(match.lastindex, match.group(match.lastindex), match.start()) for match in TOKEN.finditer(netlist_text)]


def place(token):
    return f"{arguments.netlist}:{netlist_text.count(chr(10), 0, token[2]) + 1}"


def unparsed(token):
    fail(f"{place(token)}: unparsed netlist text at {token[1]!r}")


ranges = {}
ports = {}


def expression(statement, index):
    kind, value, _ = statement[index]
    if value == "{":
        bits = []
        while True:
            part, index = expression(statement, index + 1)
            bits += part
            if statement[index][1] == "}":
                return bits, index + 1
            if statement[index][1] != ",":
                unparsed(statement[index])
    if kind == 3:
        width = int(value.split("'")[0])
        return [None] * width, index + 1
    if kind not in (1, 2):
        unparsed(statement[index])
    if statement[index + 1][1] != "[":
        if value in ranges:
            high, low = ranges[value]
            step = -1 if high >= low else 1
            return [(value, bit) for bit in range(high, low + step, step)], index + 1
        return [(value, None)], index + 1
    words = [token[1] for token in statement[index + 1:index + 6]]
    if words[:3:2] == ["[", "]"] and words[1].isdigit():
        return [(value, int(words[1]))], index + 4
    if words[0] == "[" and words[2] == ":" and words[4] == "]" and words[1].isdigit() and words[3].isdigit():
        high, low = int(words[1]), int(words[3])
        step = -1 if high >= low else 1
        return [(value, bit) for bit in range(high, low + step, step)], index + 6
    unparsed(statement[index + 1])


statements = [[]]
for token in tokens:
    if token[1] == ";" and token[0] == 5:
        statements.append([])
    else:
        statements[-1].append(token)
if [token[1] for token in statements.pop()] != ["endmodule"]:
    fail(f"{arguments.netlist}: the module does not end in endmodule")
connections = defaultdict(list)
instances = 0
for statement in statements:
    if not statement:
        continue
    head = statement[0][1]
    if head == "module":
        if statement[1][1] != arguments.design:
            fail(f"{arguments.netlist}: module {statement[1][1]}, not {arguments.design}")
    elif head in ("input", "output", "wire"):
        index, span = 1, None
        if statement[1][1] == "[":
            words = [token[1] for token in statement[1:6]]
            if words[2] != ":" or words[4] != "]" or not (words[1].isdigit() and words[3].isdigit()):
                unparsed(statement[1])
            span, index = (int(words[1]), int(words[3])), 6
        names = [token for token in statement[index:] if token[1] != ","]
        if len(names) * 2 - 1 != len(statement) - index or any(token[0] not in (1, 2) for token in names):
            unparsed(statement[index])
        for token in names:
            if span:
                ranges[token[1]] = span
            if head != "wire":
                ports[token[1]] = span
    elif statement[0][0] in (1, 2) and len(statement) > 3 and statement[1][0] in (1, 2) and statement[2][1] == "(":
        cell = head
        if cell not in cell_pins:
            fail(f"{place(statement[0])}: cell {cell} is in none of the LEFs")
        instances += 1
        index = 3
        while statement[index][1] == ".":
            pin, opening = statement[index + 1], statement[index + 2]
            if pin[0] not in (1, 2) or opening[1] != "(":
                unparsed(pin)
            bits = []
            index += 3
            if statement[index][1] != ")":
                bits, index = expression(statement, index)
            if statement[index][1] != ")":
                unparsed(statement[index])
            if pin[1] in cell_pins[cell]:
                names = [pin[1]]
            else:
                width = sum(1 for name in cell_pins[cell] if re.fullmatch(re.escape(pin[1]) + r"\[\d+\]", name))
                names = [f"{pin[1]}[{bit}]" for bit in range(width - 1, -1, -1)]
                if not names or not all(name in cell_pins[cell] for name in names):
                    fail(f"{place(pin)}: {cell} has no pin {pin[1]} in the LEFs")
            if bits and len(bits) != len(names):
                fail(f"{place(pin)}: {len(bits)} bits on pin {pin[1]} of {cell}, which has {len(names)}")
            for bit, name in zip(bits, names):
                if bit is not None:
                    connections[bit].append((cell, name))
            index += 1
            if statement[index][1] == ",":
                index += 1
        if index != len(statement) - 1 or statement[index][1] != ")":
            unparsed(statement[min(index, len(statement) - 1)])
    else:
        unparsed(statement[0])
if not ports or not instances:
    fail(f"{arguments.netlist}: no ports or no instances in module {arguments.design}")

# each signal pin's figures summed over the cell pins on its net
expected = {}
sram_pins = 0
for port, span in ports.items():
    bits = [(port, None)] if span is None else [(port, bit) for bit in range(min(span), max(span) + 1)]
    for bit in bits:
        name = port if bit[1] is None else f"{port}[{bit[1]}]"
        areas = {"ANTENNAGATEAREA": 0.0, "ANTENNADIFFAREA": 0.0}
        for cell, cell_pin in connections.get(bit, []):
            found = [kind for kind in areas if (kind, cell, cell_pin) in cell_area]
            if not found:
                failures.append(f"pin {name}: {cell}/{cell_pin} on its net has no antenna figure in the LEFs")
            for kind in found:
                areas[kind] += cell_area[(kind, cell, cell_pin)]
            sram_pins += cell.startswith("RM_IHPSG13")
        expected[name] = areas

# the LEF's figures against the netlist's
signal = [name for name in pins if name not in ("VDD", "VSS")]
for name in sorted(set(signal) | set(expected)):
    if name not in expected:
        failures.append(f"pin {name} is no port of {arguments.netlist}")
        continue
    if name not in pins:
        failures.append(f"port {name} of the netlist has no LEF pin")
        continue
    layers = sorted({layer for layer, _ in pins[name]})
    for kind, area in expected[name].items():
        given = [figure for figure in figures[name] if figure[0] == kind]
        if len(given) > 1:
            failures.append(f"pin {name}: {len(given)} {kind} lines")
        elif area and not given:
            failures.append(f"pin {name}: no {kind}, the netlist gives {area:.5f}")
        elif given and not area:
            failures.append(f"pin {name}: {kind} {given[0][1]} where the netlist gives none")
        elif given:
            _, value, layer, digits = given[0]
            if layers != [layer]:
                failures.append(f"pin {name}: {kind} on {layer}, while the pin is drawn on {' '.join(layers)}")
            if abs(value - area) > 0.5 * 10 ** -digits + 1e-9:
                failures.append(f"pin {name}: {kind} {value}, the netlist gives {area:.5f}")
for name in figures:
    if name not in expected:
        failures.append(f"pin {name}: antenna figures on a pin that is no signal port")

print(f"outline {outline.to_dtype(dbu)} um, GDS boundary {boundary.bbox().to_dtype(dbu)}")
print(f"pins: {len(pins)} ({len(signal)} signal, {len(pins) - len(signal)} supply), {rectangles} rectangles, "
      f"{sum(len(found) for found in labels.values())} GDS labels")
for name in ("VDD", "VSS"):
    if name in pins:
        print(f"{name}: {len(pins[name])} rectangles on {' '.join(sorted({layer for layer, _ in pins[name]}))}")
print(f"obstructions: {' '.join(sorted(obstructions)) or 'none'}")
print("layers open to the chip: " + ", ".join(f"{metal} ({count} shapes, all under its pins and obstructions)" if count else metal
                                               for metal, count in free.items()))
print(f"TopMetal2 shapes: GDS {topmetal2}, LEF {lef_topmetal2}")
print(f"netlist: {instances} instances, {len(expected)} port bits, {sram_pins} SRAM pins on their nets")
for kind in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
    given = {name: areas[kind] for name, areas in expected.items() if areas[kind]}
    largest = max(given, key=given.get, default=None)
    print(f"{kind}: {len(given)} pins from the netlist, {sum(1 for name in figures for figure in figures[name] if figure[0] == kind)} "
          f"in the LEF" + (f", largest {given[largest]:.5f} on {largest}" if largest else ""))
if failures:
    for line in failures[:40]:
        print(f"FAIL: {line}")
    if len(failures) > 40:
        print(f"FAIL: and {len(failures) - 40} more")
    fail(f"{len(failures)} differences between the LEF and the GDS or the netlist")
print("PASS: the LEF's outline and pins are those of the GDS, it leaves only empty layers open, and its antenna figures "
      "are those of the netlist")
