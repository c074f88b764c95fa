#!/usr/bin/env python3
"""Compare the XML register description with the tables of doc/interface.rst.

Exit status: 0 when they agree, 1 on any difference, 2 when an input
cannot be read.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

ACCESS_TO_XML = {
    "rw": ("rw", {"no"}),
    "r": ("r", {"w", "no"}),
    "w1s": ("w", {"no"}),
    "r/w1c": ("rw", {"w"}),
}

REGISTER_ATTRIBUTES = {"id", "address", "description"}
FIELD_ATTRIBUTES = {"id", "mask", "permission", "hw_permissions", "hw_rst", "description"}
BLOCK_ATTRIBUTES = {"id", "address", "size", "mask", "permission", "description"}


class InputError(Exception):
    pass


def section_lines(lines, title):
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and set(lines[index + 1].strip()) == {"-"}:
            return lines[index + 2:]
    raise InputError(f"no section '{title}' in the interface document")


def list_table(lines):
    start = None
    for index, line in enumerate(lines):
        if line.strip() == ".. list-table::":
            start = index + 1
            break
    if start is None:
        raise InputError("no list-table in the section")

    rows = []
    cell_indent = None
    for line in lines[start:]:
        stripped = line.strip()
        if not stripped or stripped.startswith(":"):
            continue
        indent = len(line) - len(line.lstrip())
        if indent == 0:
            break
        row_match = re.match(r"^(\s*)\* -(?:\s(.*))?$", line)
        cell_match = re.match(r"^(\s*)- ?(.*)$", line)
        if row_match:
            rows.append([(row_match.group(2) or "").strip()])
            cell_indent = len(row_match.group(1)) + 2
        elif cell_match and rows and len(cell_match.group(1)) == cell_indent:
            rows[-1].append(cell_match.group(2).strip())
        elif rows:
            rows[-1][-1] = (rows[-1][-1] + " " + stripped).strip()
        else:
            raise InputError(f"unexpected line in table: {line.rstrip()}")
    if len(rows) < 2:
        raise InputError("table without rows")
    return rows[0], rows[1:]


def bit_ranges(text, count):
    text = text.strip()
    spread = re.fullmatch(r"(\d+) to (\d+)", text)
    if spread:
        low, high = int(spread.group(1)), int(spread.group(2))
        bits = [(bit, bit) for bit in range(low, high + 1)]
    else:
        bits = []
        for part in text.split(","):
            part = part.strip()
            span = re.fullmatch(r"(\d+):(\d+)", part)
            if span:
                bits.append((int(span.group(1)), int(span.group(2))))
            elif re.fullmatch(r"\d+", part):
                bits.append((int(part), int(part)))
            else:
                raise InputError(f"bits '{text}' not understood")
    if len(bits) != count:
        raise InputError(f"bits '{text}' do not match {count} field names")
    return bits


def field_names(text):
    names = [name.strip() for name in text.split(",")]
    prefix = names[0].rsplit("_", 1)[0]
    return [prefix + name if name.startswith("_") else name for name in names]


def interface_registers(lines):
    header, rows = list_table(section_lines(lines, "Registers"))
    expected = ["offset", "name", "bits", "field", "access", "reset", "description"]
    if header != expected:
        raise InputError(f"register table header is {header}")

    registers = {}
    offset = name = None
    for row in rows:
        if len(row) != len(expected):
            raise InputError(f"register row has {len(row)} cells: {row}")
        if row[0]:
            offset = int(row[0], 16)
            name = row[1]
            registers[offset] = {"name": name, "fields": {}}
        if offset is None:
            raise InputError("register table starts without an offset")
        names = field_names(row[3])
        for field, (high, low) in zip(names, bit_ranges(row[2], len(names))):
            if row[4] not in ACCESS_TO_XML:
                raise InputError(f"{name}.{field}: access '{row[4]}' not understood")
            registers[offset]["fields"][field] = {
                "bits": (high, low),
                "access": row[4],
                "reset": int(row[5], 0),
            }
    return registers


def interface_memories(lines):
    header, rows = list_table(section_lines(lines, "Memory windows"))
    if header != ["range", "memory", "access", "word"]:
        raise InputError(f"memory table header is {header}")

    memories = {}
    for row in rows:
        span = re.fullmatch(r"(0x[0-9A-Fa-f]+) to (0x[0-9A-Fa-f]+)", row[0])
        if not span:
            raise InputError(f"memory range '{row[0]}' not understood")
        start, end = int(span.group(1), 16), int(span.group(2), 16)
        word_bits = re.match(r"bits (\d+) to (\d+),", row[3])
        if word_bits:
            mask = ((1 << (int(word_bits.group(1)) + 1)) - 1) & ~((1 << int(word_bits.group(2))) - 1)
        else:
            mask = 0xFFFFFFFF
        memories[start] = {
            "name": row[1].split(",")[0].strip().upper().replace(" ", "_"),
            "words": (end - start + 1) // 4,
            "access": row[2].split()[0],
            "mask": mask,
        }
    return memories


def mask_bits(mask):
    if mask <= 0:
        return None
    low = (mask & -mask).bit_length() - 1
    high = mask.bit_length() - 1
    if mask != ((1 << (high + 1)) - 1) & ~((1 << low) - 1):
        return None
    return high, low


def xml_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"{path}: {error}")
    if root.tag != "node":
        raise InputError(f"{path}: root element is <{root.tag}>, not <node>")

    problems = []
    registers = {}
    memories = {}
    for node in root:
        if node.tag != "node":
            problems.append(f"unexpected element <{node.tag}>")
            continue
        node_id = node.get("id")
        address = int(node.get("address", "-1"), 16)
        if node.get("size") is not None:
            unknown = set(node.attrib) - BLOCK_ATTRIBUTES
            if unknown:
                problems.append(f"{node_id}: unknown attributes {sorted(unknown)}")
            memories[address] = {
                "name": node_id,
                "words": int(node.get("size")),
                "access": node.get("permission"),
                "mask": int(node.get("mask", "0xFFFFFFFF"), 16),
            }
            continue

        unknown = set(node.attrib) - REGISTER_ATTRIBUTES
        if unknown:
            problems.append(f"{node_id}: unknown attributes {sorted(unknown)}")
        if address in registers:
            problems.append(f"{node_id}: offset 0x{address:03X} used twice")
        fields = {}
        used = 0
        for child in node:
            field_id = child.get("id")
            unknown = set(child.attrib) - FIELD_ATTRIBUTES
            if unknown:
                problems.append(f"{node_id}.{field_id}: unknown attributes {sorted(unknown)}")
            mask = int(child.get("mask", "0x0"), 16)
            if mask & used:
                problems.append(f"{node_id}.{field_id}: mask overlaps another field")
            used |= mask
            bits = mask_bits(mask)
            if bits is None:
                problems.append(f"{node_id}.{field_id}: mask 0x{mask:08X} is not one contiguous field")
            fields[field_id] = {
                "bits": bits,
                "permission": child.get("permission"),
                "hw_permissions": child.get("hw_permissions"),
                "reset": int(child.get("hw_rst", "0x0"), 16),
            }
        if not fields:
            problems.append(f"{node_id}: register without fields")
        registers[address] = {"name": node_id, "fields": fields}
    return registers, memories, problems


def compare(xml_path, interface_path):
    try:
        with open(interface_path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{interface_path}: {error}")
    document_registers = interface_registers(lines)
    document_memories = interface_memories(lines)
    xml_registers, xml_memories, problems = xml_map(xml_path)

    # registers
    for offset in sorted(set(document_registers) | set(xml_registers)):
        if offset not in xml_registers:
            problems.append(f"0x{offset:03X} {document_registers[offset]['name']}: missing from the XML")
            continue
        if offset not in document_registers:
            problems.append(f"0x{offset:03X} {xml_registers[offset]['name']}: not in the interface document")
            continue
        document = document_registers[offset]
        xml = xml_registers[offset]
        name = document["name"]
        if xml["name"] != name:
            problems.append(f"0x{offset:03X}: named {xml['name']} in the XML, {name} in the document")

        for field in sorted(set(document["fields"]) | set(xml["fields"])):
            if field not in xml["fields"]:
                problems.append(f"{name}.{field}: missing from the XML")
                continue
            if field not in document["fields"]:
                problems.append(f"{name}.{field}: not in the interface document")
                continue
            expected = document["fields"][field]
            found = xml["fields"][field]
            if found["bits"] != expected["bits"]:
                problems.append(f"{name}.{field}: bits {found['bits']} in the XML, {expected['bits']} in the document")
            permission, logic_side = ACCESS_TO_XML[expected["access"]]
            if found["permission"] != permission or found["hw_permissions"] not in logic_side:
                problems.append(
                    f"{name}.{field}: permission={found['permission']} hw_permissions={found['hw_permissions']}"
                    f" does not give access {expected['access']}")
            if found["reset"] != expected["reset"]:
                problems.append(f"{name}.{field}: reset 0x{found['reset']:X} in the XML, 0x{expected['reset']:X} in the document")

    # memory windows
    for start in sorted(set(document_memories) | set(xml_memories)):
        if start not in xml_memories:
            problems.append(f"0x{start:04X} {document_memories[start]['name']}: missing from the XML")
            continue
        if start not in document_memories:
            problems.append(f"0x{start:04X} {xml_memories[start]['name']}: not in the interface document")
            continue
        expected = document_memories[start]
        found = xml_memories[start]
        for key in ("name", "words", "access"):
            if found[key] != expected[key]:
                problems.append(f"0x{start:04X} {expected['name']}: {key} {found[key]} in the XML, {expected[key]} in the document")
        if found["mask"] != expected["mask"]:
            problems.append(f"0x{start:04X} {expected['name']}: mask 0x{found['mask']:X} in the XML, 0x{expected['mask']:X} in the document")

    field_count = sum(len(register["fields"]) for register in document_registers.values())
    return problems, len(document_registers), field_count, len(document_memories)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("xml", nargs="?", default="doc/canakkale_pns_registers.xml")
    parser.add_argument("interface", nargs="?", default="doc/interface.rst")
    arguments = parser.parse_args()

    try:
        problems, registers, fields, memories = compare(arguments.xml, arguments.interface)
    except InputError as error:
        print(f"check_registers: {error}", file=sys.stderr)
        return 2
    except Exception as error:
        print(f"check_registers: {type(error).__name__}: {error}", file=sys.stderr)
        return 2

    for problem in problems:
        print(f"{arguments.xml}: {problem}")
    if problems:
        print(f"check_registers: FAIL, {len(problems)} differences")
        return 1
    print(f"check_registers: PASS, {registers} registers, {fields} fields, {memories} memory windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
